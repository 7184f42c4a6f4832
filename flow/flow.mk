# ==============================================================================
# flow.mk: synthesis and layout of the partitions
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 3
BUILD        ?= build

# Repair keeps flops RVT, and adds no scan flops, clock gates, DFFHQx4 or xp cells.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

PARTITIONS = cbank flist

rtl_common = rtl/common/rcfl_pkg.sv $(filter-out rtl/common/rcfl_pkg.sv,$(wildcard rtl/common/*.sv))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns for new content and never for a new date or thread count.
define content_stamp
	@mkdir -p $(@D)
	@{ $(if $(filter-out FORCE,$^),sha256sum $(filter-out FORCE,$^);) echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages of one partition
# ------------------------------------------------------------------------------

# $(1) short name, $(2) level, $(3) macro. The stock flow's steps of one stage
# run in order, so its make gets -j1 whatever the outer make runs in parallel.
define partition_rules

$(1)_DIR     = $(BUILD)/flow_$(1)
$(1)_RESULTS = $$($(1)_DIR)/results/asap7/$(2)/base
$(1)_STAMPS  = $$($(1)_DIR)/stamps
$(1)_RTL     = $$(rtl_common) $$(sort $$(wildcard rtl/$(1)/*.sv))
$(1)_CONFIG  = flow/$(2).mk flow/partition.mk
$(1)_ROUTE   = $$($(1)_CONFIG) flow/partition_route.mk flow/stage_util.tcl
$(1)_STAGE   = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$$(abspath flow/$(2).mk) WORK_HOME=$$(abspath $$($(1)_DIR)) \
               OPENROAD_EXE=$$(PNR_EXE) DONT_USE_CELLS='$$(FLOW_DONT_USE)' PNR_CTS_OPTIONS='$$(PNR_CTS_OPTIONS)'
$(1)_ORFS    = $$($(1)_STAGE) NUM_CORES=$$(FLOW_THREADS)

# Synthesis
$$($(1)_STAMPS)/synth.sha: $$($(1)_RTL) constraints/$(2).func.sdc tools/synth.tcl FORCE
	$$(call content_stamp,$$(call SYNTHESIZE,$(2),constraints/$(2).func.sdc,,threads,$$($(1)_RTL)))

$$($(1)_DIR)/synth/$(2).v: $$($(1)_STAMPS)/synth.sha
	@mkdir -p $$(@D)
	$$(call SYNTHESIZE,$(2),constraints/$(2).func.sdc,$$(@D),$$(FLOW_THREADS),$$($(1)_RTL)) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

# Netlist into the layout database
$$($(1)_STAMPS)/synth_odb.sha: $$($(1)_DIR)/synth/$(2).v constraints/$(2).flow.sdc constraints/$(2).func.sdc $$($(1)_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth_odb.sha
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/synth/$(2).v $$(@D)/1_2_yosys.v
	cp constraints/$(2).flow.sdc $$(@D)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $$($(1)_DIR)/logs/asap7/$(2)/base/1_synth.log; then \
	  echo "constraints name objects that do not exist"; rm -f $$@; exit 1; fi

# Floorplan: outline, scan flops, macros, taps and power grid
$$($(1)_STAMPS)/floorplan.sha: $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc flow/$(1)_macros.tcl flow/macro_util.tcl \
    flow/before_floorplan.tcl flow/scan_swap.tcl flow/partition_pdn.tcl flow/check_supply.tcl flow/after_floorplan.tcl \
    flow/spare_cells.tcl flow/spare_util.tcl flow/stage_util.tcl $$($(1)_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan.sha
	$$($(1)_ORFS) do-floorplan

# Global placement, with the pins placed from the pin file between its two
# passes, and the scan chains stitched after it
$$($(1)_STAMPS)/global_place.sha: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc pins/$(2).pins flow/pins.tcl \
    flow/after_global_place.tcl flow/scan_stitch.tcl flow/spare_place.tcl flow/spare_util.tcl flow/stage_util.tcl \
    $$($(1)_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_STAMPS)/global_place.sha
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$$($(1)_STAMPS)/place.sha: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_RESULTS)/2_floorplan.sdc flow/after_detail_place.tcl \
    flow/stage_util.tcl $$($(1)_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place.sha
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then timing repair against it
$$($(1)_STAMPS)/cts.sha: $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc flow/before_cts.tcl flow/after_cts.tcl \
    constraints/$(2).flow.sdc constraints/$(2).func.sdc $$($(1)_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts.sha
	$$($(1)_ORFS) do-cts
	@cat $$($(1)_DIR)/reports/asap7/$(2)/base/4_cts.slack.txt

# Global route, with repair on its parasitics
$$($(1)_STAMPS)/global_route.sha: $$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc flow/after_global_route.tcl $$($(1)_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/global_route.sha
	$$($(1)_ORFS) do-5_1_grt
	@cat $$($(1)_DIR)/reports/asap7/$(2)/base/5_1_grt.slack.txt

# Detailed route and filler cells
$$($(1)_STAMPS)/route.sha: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/route.sha
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and reports
$$($(1)_STAMPS)/final.sha: $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc flow/after_final_report.tcl $$($(1)_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/6_final.def: $$($(1)_STAMPS)/final.sha
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@cat $$($(1)_DIR)/reports/asap7/$(2)/base/6_final.slack.txt

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) do-gds

# Constraints and parasitics written with the database of their stage. Each
# stage reads its predecessor's constraints, which its stamp must cover,
# because a change of constraints alone leaves the database as it was.
$$($(1)_RESULTS)/1_synth.sdc: $$($(1)_RESULTS)/1_synth.odb ;
$$($(1)_RESULTS)/2_floorplan.sdc: $$($(1)_RESULTS)/2_floorplan.odb ;
$$($(1)_RESULTS)/3_place.sdc: $$($(1)_RESULTS)/3_place.odb ;
$$($(1)_RESULTS)/4_cts.sdc: $$($(1)_RESULTS)/4_cts.odb ;
$$($(1)_RESULTS)/5_1_grt.sdc: $$($(1)_RESULTS)/5_1_grt.odb ;
$$($(1)_RESULTS)/5_route.sdc: $$($(1)_RESULTS)/5_route.odb ;
$$($(1)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_final.spef: $$($(1)_RESULTS)/6_final.def ;

# Timing views (one corner a session, typical for power at the top) and LEF
# of the routed partition
$$($(1)_STAMPS)/abstract.sha: $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.sdc \
    $$($(1)_RESULTS)/6_final.spef flow/write_abstract.tcl $$($(1)_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_STAGE))

$$($(1)_RESULTS)/$(2).lef: $$($(1)_STAMPS)/abstract.sha
	$$(foreach corner,slow fast typical,$$($(1)_ORFS) run CORNERS=$$(corner) ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$$(abspath flow/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$(corner) > /dev/null &&) true

# Shift through every scan chain of the routed netlist
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$($(1)_RESULTS)/6_final.def
	python3 scripts/scan_shift.py --top $(2) --netlist $$($(1)_RESULTS)/6_final.v \
	  --chains $$($(1)_DIR)/reports/asap7/$(2)/base/scan_chains.tsv --model models/$(3).v \
	  --work $$($(1)_DIR)/scan_shift --simulator '$$(SIMULATE)'

# Utilization, SLVT share, clock skew and insertion delay of the routed partition
.PHONY: check-layout-$(1)
check-layout-$(1): $$($(1)_RESULTS)/6_final.def
	python3 scripts/check_cells.py --spares $$($(1)_RESULTS)/6_final.def
	python3 scripts/check_clock.py $$($(1)_DIR)/reports/asap7/$(2)/base/6_final.clock.tsv

# Floorplan and scan targets of the placed partition
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --chains $(2) $$($(1)_RESULTS)/3_place.def

# Picture of the routed partition, drawn by openroad from the DEF
$$($(1)_DIR)/picture.png: $$($(1)_RESULTS)/6_final.def flow/picture.tcl
	PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 ADDITIONAL_LEFS="$$(FLOW_HOME)/platforms/asap7/lef/$(3).lef" \
	  PICTURE_DEF=$$($(1)_RESULTS)/6_final.def PICTURE_PNG=$$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1)
.PHONY: final-$(1) gds-$(1) abstract-$(1) picture-$(1) checks-$(1)
synth-$(1):        $$($(1)_DIR)/synth/$(2).v
floorplan-$(1):    $$($(1)_RESULTS)/2_floorplan.odb
global-place-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
place-$(1):        $$($(1)_RESULTS)/3_place.odb
	@cat $$($(1)_DIR)/reports/asap7/$(2)/base/3_place.slack.txt
cts-$(1):          $$($(1)_RESULTS)/4_cts.odb
global-route-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1):        $$($(1)_RESULTS)/5_route.odb
final-$(1):        $$($(1)_RESULTS)/6_final.def
gds-$(1):          $$($(1)_RESULTS)/6_final.gds
abstract-$(1):     $$($(1)_RESULTS)/$(2).lef
picture-$(1):      $$($(1)_DIR)/picture.png
checks-$(1):       scan-shift-$(1) check-layout-$(1)

endef

$(eval $(call partition_rules,cbank,rcfl_cbank,fakeregfile_128x64))
$(eval $(call partition_rules,flist,rcfl_flist,fakeram_256x128))

.PHONY: synth floorplan place gds abstract
synth:     $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place:     $(addprefix place-,$(PARTITIONS))
gds:       $(addprefix gds-,$(PARTITIONS))
abstract:  $(addprefix abstract-,$(PARTITIONS))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The count-bank partition through global and detailed placement, its floorplan
# and scan targets, and the equivalence of its placed netlist to the RTL.
# Keep-outs are judged on the legal placement, since global placement leaves
# cells and its buffers off the rows.
$(cbank_RESULTS)/3_place.v: $(cbank_RESULTS)/3_place.odb ;

$(cbank_STAMPS)/equivalence.sha: $(cbank_RESULTS)/3_place.v $(cbank_RTL) FORCE
	$(call content_stamp,$(EQUIVALENCE_JOB))

$(eval $(call equivalence_rules,cbank,rcfl_cbank,fakeregfile_128x64,$(cbank_RESULTS)/3_place.v,$(cbank_RTL),$(cbank_STAMPS)/equivalence.sha))

.PHONY: ci-flow
ci-flow: check-floorplan-cbank equivalence-cbank
