# ==============================================================================
# top.mk: synthesis and layout of the top level
# ==============================================================================

top_DIR     = $(BUILD)/flow_top
top_RESULTS = $(top_DIR)/results/asap7/rcfl_top/base
top_REPORTS = $(top_DIR)/reports/asap7/rcfl_top/base
top_STAMPS  = $(top_DIR)/stamps
top_CONFIG  = flow/rcfl_top.mk flow/top_util.tcl

# The partitions enter synthesis as black boxes declared by their own top
# modules, and layout as their placed abstracts.
top_PARTITION_PORTS = rtl/cbank/rcfl_cbank.sv rtl/flist/rcfl_flist.sv
top_RTL    = $(rtl_common) $(top_PARTITION_PORTS) $(sort $(wildcard rtl/top/*.sv))
top_BOXES  = -blackbox rcfl_cbank -blackbox rcfl_flist
top_VIEWS  = $(cbank_RESULTS)/rcfl_cbank.lef $(cbank_RESULTS)/rcfl_cbank_slow.lib $(cbank_RESULTS)/rcfl_cbank_fast.lib \
             $(flist_RESULTS)/rcfl_flist.lef $(flist_RESULTS)/rcfl_flist_slow.lib $(flist_RESULTS)/rcfl_flist_fast.lib

top_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/rcfl_top.mk) WORK_HOME=$(abspath $(top_DIR)) \
           NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           CBANK_VIEWS=$(abspath $(cbank_RESULTS)/rcfl_cbank) FLIST_VIEWS=$(abspath $(flist_RESULTS)/rcfl_flist)

# The timing views come with the LEF of their partition.
$(cbank_RESULTS)/rcfl_cbank_slow.lib $(cbank_RESULTS)/rcfl_cbank_fast.lib: $(cbank_RESULTS)/rcfl_cbank.lef ;
$(flist_RESULTS)/rcfl_flist_slow.lib $(flist_RESULTS)/rcfl_flist_fast.lib: $(flist_RESULTS)/rcfl_flist.lef ;

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(top_STAMPS)/synth.sha: $(top_RTL) constraints/rcfl_top.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,$(call SYNTHESIZE,rcfl_top,constraints/rcfl_top.func.sdc,,$(FLOW_THREADS),$(top_BOXES) $(top_RTL)))

$(top_DIR)/synth/rcfl_top.v: $(top_STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call SYNTHESIZE,rcfl_top,constraints/rcfl_top.func.sdc,$(@D),$(FLOW_THREADS),$(top_BOXES) $(top_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Netlist into the layout database, with the partitions' views
$(top_STAMPS)/synth_odb.sha: $(top_DIR)/synth/rcfl_top.v constraints/rcfl_top.flow.sdc constraints/rcfl_top.func.sdc \
    $(top_VIEWS) $(top_CONFIG) FORCE
	$(call content_stamp,$(top_ORFS))

$(top_RESULTS)/1_synth.odb: $(top_STAMPS)/synth_odb.sha
	@mkdir -p $(@D)
	cp $(top_DIR)/synth/rcfl_top.v $(@D)/1_2_yosys.v
	cp constraints/rcfl_top.flow.sdc $(@D)/1_2_yosys.sdc
	$(top_ORFS) do-1_synth
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(top_DIR)/logs/asap7/rcfl_top/base/1_synth.log; then \
	  echo "constraints name objects that do not exist"; rm -f $@; exit 1; fi

# Floorplan: outline, scan flops, M7 tracks for the chip, partitions, taps and power grid
$(top_STAMPS)/floorplan.sha: $(top_RESULTS)/1_synth.odb flow/top_outline.tcl flow/before_floorplan.tcl \
    flow/scan_swap.tcl flow/top_partitions.tcl flow/top_channels.tcl flow/top_taps.tcl flow/top_pdn.tcl \
    flow/top_floorplan.tcl flow/after_floorplan.tcl flow/check_supply.tcl flow/stage_util.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_ORFS))

$(top_RESULTS)/2_floorplan.odb: $(top_STAMPS)/floorplan.sha
	$(top_ORFS) do-floorplan

# Global placement, with the pins placed by interface between its two passes
$(top_STAMPS)/global_place.sha: $(top_RESULTS)/2_floorplan.odb flow/top_pins.tcl flow/pin_util.tcl \
    flow/top_global_place.tcl flow/stage_util.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_ORFS))

$(top_RESULTS)/3_3_place_gp.odb: $(top_STAMPS)/global_place.sha
	$(top_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement, then setup repair and legalization again
$(top_STAMPS)/place.sha: $(top_RESULTS)/3_3_place_gp.odb flow/top_placed.tcl flow/check_supply.tcl \
    flow/stage_util.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_ORFS))

$(top_RESULTS)/3_place.odb: $(top_STAMPS)/place.sha
	$(top_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(top_RESULTS)/3_place.def: $(top_RESULTS)/3_place.odb ;

# ------------------------------------------------------------------------------
# Picture and early sign-off
# ------------------------------------------------------------------------------

# Picture of the placed top, drawn by openroad from the DEF
$(top_DIR)/picture.png: $(top_RESULTS)/3_place.def flow/top_picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ADDITIONAL_LEFS="$(abspath $(cbank_RESULTS)/rcfl_cbank.lef $(flist_RESULTS)/rcfl_flist.lef)" \
	  PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top_picture.tcl > $(top_DIR)/picture.log 2>&1

# Constraints of the synthesized top. The placed top needs the partitions'
# routed views, so the landing checks take the netlist, which needs none.
.PHONY: early-top early-top-placed
early-top: $(top_DIR)/synth/rcfl_top.v
	signoff run signoff/rcfl_top.toml --early $< --out $(BUILD)/signoff/rcfl_top.early

# Constraints and taps of the placed top
early-top-placed: $(top_RESULTS)/3_place.def
	signoff run signoff/rcfl_top.toml --early $< --out $(BUILD)/signoff/rcfl_top.early_placed

.PHONY: synth-top floorplan-top global-place-top place-top picture-top
synth-top:        $(top_DIR)/synth/rcfl_top.v
floorplan-top:    $(top_RESULTS)/2_floorplan.odb
global-place-top: $(top_RESULTS)/3_3_place_gp.odb
place-top:        $(top_RESULTS)/3_place.odb
	@cat $(top_REPORTS)/3_place.slack.txt
picture-top:      $(top_DIR)/picture.png
