# ==============================================================================
# eco.mk: metal-only change of both tops on their spare cells
# ==============================================================================

# Release 1.1's routed tops, rebuilt from their commit and checked against
# the kept checksums by make start (eco/start.mk)
ECO_START_DIR   = $(START)
ECO_START_CHECK = $(START_CHECKED)

# $(1) short name, $(2) start's layout folder, $(3) design config, $(4) patch,
# $(5) netlist synthesized from the changed RTL, $(6) partition arguments,
# $(7) the partitions' views and layouts
define eco_rules

eco_$(1)_DIR     = $(BUILD)/eco_$(1)
eco_$(1)_RESULTS = $$(eco_$(1)_DIR)/results/asap7/rcfl_top/base
eco_$(1)_REPORTS = $$(eco_$(1)_DIR)/reports/asap7/rcfl_top/base
eco_$(1)_LOGS    = $$(eco_$(1)_DIR)/logs/asap7/rcfl_top/base
eco_$(1)_STAMPS  = $$(eco_$(1)_DIR)/stamps
eco_$(1)_START   = $(ECO_START_DIR)/$(2)/results/asap7/rcfl_top/base
eco_$(1)_NETLIST = $(5)
eco_$(1)_STAGE   = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$$(abspath $(3)) WORK_HOME=$$(abspath $$(eco_$(1)_DIR)) \
                   OPENROAD_EXE=$$(PNR_EXE) DONT_USE_CELLS='$$(FLOW_DONT_USE)' $(6)
eco_$(1)_ORFS    = $$(eco_$(1)_STAGE) NUM_CORES=$$(FLOW_THREADS)

$$(eco_$(1)_START)/6_final.odb $$(eco_$(1)_START)/6_final.sdc $$(eco_$(1)_START)/6_final.def: $$(START_STAMPS)/start_built ;

# Patch and routing of the touched nets on the start's routed database, then
# the flow's final report and GDS merge. The start's constraints and scan
# chains carry over unchanged.
$$(eco_$(1)_STAMPS)/eco.sha: $(ECO_START_CHECK) $$(eco_$(1)_START)/6_final.odb $$(eco_$(1)_START)/6_final.sdc \
    flow/eco_stage.tcl flow/eco_patch.tcl flow/spare_find.tcl $(4) tools/route_hooks.tcl $(3) \
    flow/top_final_report.tcl $(7) FORCE
	$$(call content_stamp,$$(eco_$(1)_STAGE))

$$(eco_$(1)_RESULTS)/6_final.gds: $$(eco_$(1)_STAMPS)/eco.sha
	@rm -rf $$(eco_$(1)_RESULTS) $$(eco_$(1)_REPORTS) $$(eco_$(1)_LOGS)
	@mkdir -p $$(eco_$(1)_RESULTS) $$(eco_$(1)_REPORTS) $$(eco_$(1)_LOGS)
	cp $$(eco_$(1)_START)/6_final.sdc $$(eco_$(1)_RESULTS)/6_1_fill.sdc
	cp $$(eco_$(1)_START)/6_final.sdc $$(eco_$(1)_RESULTS)/6_final.sdc
	cp $(ECO_START_DIR)/$(2)/reports/asap7/rcfl_top/base/scan_chains.tsv $$(eco_$(1)_REPORTS)/scan_chains.tsv
	$$(eco_$(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/eco_stage.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_START=$$(abspath $$(eco_$(1)_START)/6_final.odb) ECO_PATCH=$$(abspath $(4)) > /dev/null \
	  || { tail -20 $$(eco_$(1)_LOGS)/eco.log; exit 1; }
	@grep -h "FLW-1109\|FLW-1121" $$(eco_$(1)_LOGS)/eco.log
	$$(eco_$(1)_ORFS) do-6_report
	@cat $$(eco_$(1)_REPORTS)/6_final.slack.txt
	$$(eco_$(1)_ORFS) do-gds

$$(eco_$(1)_RESULTS)/6_final.def $$(eco_$(1)_RESULTS)/6_final.v $$(eco_$(1)_RESULTS)/6_final.spef: $$(eco_$(1)_RESULTS)/6_final.gds ;

# Metal and via layers that the change touched, against the start
$$(eco_$(1)_REPORTS)/eco_wiring.txt: $$(eco_$(1)_RESULTS)/6_final.def scripts/eco_wiring.py
	python3 scripts/eco_wiring.py $$(eco_$(1)_START)/6_final.def $$< > $$@
	@cat $$@

.PHONY: eco-$(1)
eco-$(1): $$(eco_$(1)_RESULTS)/6_final.gds $$(eco_$(1)_REPORTS)/eco_wiring.txt eco-equivalence-$(1)

endef

$(eval $(call eco_rules,top,flow_top,flow/rcfl_top.mk,flow/eco_turn_base.tcl,$(top_DIR)/synth/rcfl_top.v,\
  CBANK_LAYOUT=$(abspath $(cbank_RESULTS)/6_final.gds) FLIST_LAYOUT=$(abspath $(flist_RESULTS)/6_final.gds) \
  CBANK_VIEWS=$(abspath $(top_CBANK_VIEWS)) FLIST_VIEWS=$(abspath $(top_FLIST_VIEWS)),$(top_VIEWS) $(top_LAYOUTS)))
$(eval $(call eco_rules,top_final,flow_top_final,flow/rcfl_top_final.mk,flow/eco_turn_final.tcl,\
  $(BUILD)/flow_final_top/synth/rcfl_top.v,$(top_final_ARGS),$(top_final_VIEWS) $(top_final_LAYOUTS)))

.PHONY: eco
eco: eco-top eco-top_final

# The layout netlist of each changed top against the changed RTL's synthesis
$(eval $(call eco_equivalence_rules,top,$(eco_top_NETLIST),$(eco_top_RESULTS)/6_final.v,$(top_RTL)))
$(eval $(call eco_equivalence_rules,top_final,$(eco_top_final_NETLIST),$(eco_top_final_RESULTS)/6_final.v,$(final_top_RTL)))

# Timing views of each changed top for the chip, one corner a session
define eco_abstract_rules
$$(eco_$(1)_STAMPS)/abstract.sha: $$(eco_$(1)_RESULTS)/6_final.def flow/write_abstract.tcl FORCE
	$$(call content_stamp,$$(eco_$(1)_STAGE))

$$(eco_$(1)_RESULTS)/rcfl_top.lef: $$(eco_$(1)_STAMPS)/abstract.sha
	$$(foreach corner,slow fast typical,$$(eco_$(1)_ORFS) run CORNERS=$$(corner) ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$$(abspath flow/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$(corner) > /dev/null &&) true

$$(foreach corner,slow fast typical,$$(eco_$(1)_RESULTS)/rcfl_top_$$(corner).lib): $$(eco_$(1)_RESULTS)/rcfl_top.lef ;

.PHONY: abstract-eco-$(1)
abstract-eco-$(1): $$(eco_$(1)_RESULTS)/rcfl_top.lef
endef

$(eval $(call eco_abstract_rules,top))
$(eval $(call eco_abstract_rules,top_final))
