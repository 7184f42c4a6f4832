# ==============================================================================
# top.mk: synthesis and layout of the top level
# ==============================================================================

top_DIR     = $(BUILD)/flow_top
top_RESULTS = $(top_DIR)/results/asap7/rcfl_top/base
top_REPORTS = $(top_DIR)/reports/asap7/rcfl_top/base
top_STAMPS  = $(top_DIR)/stamps

# The released top is the flow's own routed top, which its own checks read.
top_RELEASE         = $(top_RESULTS)
top_RELEASE_REPORTS = $(top_REPORTS)
top_RELEASE_LOGS    = $(top_DIR)/logs/asap7/rcfl_top/base
top_CONFIG  = flow/rcfl_top.mk flow/top_util.tcl

# The partitions enter synthesis as black boxes declared by their own top
# modules, and layout as their placed abstracts.
top_PARTITION_PORTS = rtl/cbank/rcfl_cbank.sv rtl/flist/rcfl_flist.sv
top_RTL    = $(rtl_common) $(top_PARTITION_PORTS) $(sort $(wildcard rtl/top/*.sv))
top_BOXES  = -blackbox rcfl_cbank -blackbox rcfl_flist
top_CBANK_VIEWS ?= $(cbank_RESULTS)/rcfl_cbank
top_FLIST_VIEWS ?= $(flist_RESULTS)/rcfl_flist
top_VIEWS  = $(foreach view,$(top_CBANK_VIEWS) $(top_FLIST_VIEWS),$(view).lef $(view)_slow.lib $(view)_fast.lib $(view)_typical.lib)
top_LAYOUTS = $(cbank_RESULTS)/6_final.gds $(flist_RESULTS)/6_final.gds
top_ROUTE  = $(top_CONFIG) flow/stage_util.tcl

# The top may take the kit's delay cells (HB1xp67 to HB4xp67). Hold repair
# gets two to three times a buffer's delay from one of them, and downsizing
# takes HB1xp67 as the smallest buffer. Every other cell with a fractional
# drive stays barred.
top_DONT_USE = $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) \
               A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

top_STAGE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/rcfl_top.mk) WORK_HOME=$(abspath $(top_DIR)) \
            OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(top_DONT_USE)' PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' \
            CBANK_LAYOUT=$(abspath $(cbank_RESULTS)/6_final.gds) FLIST_LAYOUT=$(abspath $(flist_RESULTS)/6_final.gds) \
            CBANK_VIEWS=$(abspath $(top_CBANK_VIEWS)) FLIST_VIEWS=$(abspath $(top_FLIST_VIEWS))
top_ORFS  = $(top_STAGE) NUM_CORES=$(FLOW_THREADS)

# The timing views come with the LEF of their partition.
$(cbank_RESULTS)/rcfl_cbank_slow.lib $(cbank_RESULTS)/rcfl_cbank_fast.lib $(cbank_RESULTS)/rcfl_cbank_typical.lib: $(cbank_RESULTS)/rcfl_cbank.lef ;
$(flist_RESULTS)/rcfl_flist_slow.lib $(flist_RESULTS)/rcfl_flist_fast.lib $(flist_RESULTS)/rcfl_flist_typical.lib: $(flist_RESULTS)/rcfl_flist.lef ;

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(top_STAMPS)/synth.sha: $(top_RTL) constraints/rcfl_top.func.sdc tools/synth.tcl FORCE
	$(call content_stamp,$(call SYNTHESIZE,rcfl_top,constraints/rcfl_top.func.sdc,,threads,$(top_BOXES) $(top_RTL)))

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
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/1_synth.odb: $(top_STAMPS)/synth_odb.sha
	@mkdir -p $(@D)
	cp $(top_DIR)/synth/rcfl_top.v $(@D)/1_2_yosys.v
	cp constraints/rcfl_top.flow.sdc $(@D)/1_2_yosys.sdc
	$(top_ORFS) do-1_synth
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(top_DIR)/logs/asap7/rcfl_top/base/1_synth.log; then \
	  echo "constraints name objects that do not exist"; rm -f $@; exit 1; fi

# Floorplan: outline, scan flops, M7 tracks for the chip, partitions, taps and power grid
$(top_STAMPS)/floorplan.sha: $(top_RESULTS)/1_synth.odb $(top_RESULTS)/1_synth.sdc $(top_VIEWS) \
    flow/top_outline.tcl flow/before_floorplan.tcl flow/scan_swap.tcl flow/top_partitions.tcl flow/top_channels.tcl \
    flow/top_taps.tcl flow/top_pdn.tcl flow/top_floorplan.tcl flow/after_floorplan.tcl flow/check_supply.tcl flow/stage_util.tcl \
    flow/spare_cells.tcl flow/spare_util.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/2_floorplan.odb: $(top_STAMPS)/floorplan.sha
	$(top_ORFS) do-floorplan

# Global placement, with the pins placed from the pin file between its two
# passes, and the scan chains stitched after it
$(top_STAMPS)/global_place.sha: $(top_RESULTS)/2_floorplan.odb $(top_RESULTS)/2_floorplan.sdc $(top_VIEWS) \
    pins/rcfl_top.pins flow/pins.tcl flow/top_before_place.tcl tools/repair_hooks.tcl \
    flow/top_global_place.tcl flow/top_scan.tcl flow/spare_place.tcl flow/spare_util.tcl flow/stage_util.tcl \
    $(top_CONFIG) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/3_3_place_gp.odb: $(top_STAMPS)/global_place.sha
	$(top_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement, then setup repair and legalization again
$(top_STAMPS)/place.sha: $(top_RESULTS)/3_3_place_gp.odb $(top_RESULTS)/2_floorplan.sdc $(top_VIEWS) \
    flow/top_placed.tcl flow/check_supply.tcl flow/stage_util.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/3_place.odb: $(top_STAMPS)/place.sha
	$(top_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(top_RESULTS)/3_place.def: $(top_RESULTS)/3_place.odb ;

# Partition clock drivers and the tree, then timing repair against it
$(top_STAMPS)/cts.sha: $(top_RESULTS)/3_place.odb $(top_RESULTS)/3_place.sdc $(top_VIEWS) \
    flow/top_before_cts.tcl flow/top_after_cts.tcl flow/top_util.tcl \
    constraints/rcfl_top.flow.sdc constraints/rcfl_top.func.sdc $(top_ROUTE) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/4_cts.odb: $(top_STAMPS)/cts.sha
	$(top_ORFS) do-cts
	@cat $(top_REPORTS)/4_cts.slack.txt

# Global route, with repair on its parasitics
$(top_STAMPS)/global_route.sha: $(top_RESULTS)/4_cts.odb $(top_RESULTS)/4_cts.sdc $(top_VIEWS) \
    flow/top_before_global_route.tcl flow/top_global_route.tcl $(top_ROUTE) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/5_1_grt.odb: $(top_STAMPS)/global_route.sha
	$(top_ORFS) do-5_1_grt
	@cat $(top_REPORTS)/5_1_grt.slack.txt

# Detailed route and filler cells
$(top_STAMPS)/route.sha: $(top_RESULTS)/5_1_grt.odb $(top_RESULTS)/5_1_grt.sdc $(top_VIEWS) \
    flow/top_detail_route.tcl tools/repair_hooks.tcl $(top_ROUTE) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/5_route.odb: $(top_STAMPS)/route.sha
	$(top_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and reports
$(top_STAMPS)/final.sha: $(top_RESULTS)/5_route.odb $(top_RESULTS)/5_route.sdc $(top_VIEWS) \
    flow/top_final_report.tcl $(top_ROUTE) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/6_final.def: $(top_STAMPS)/final.sha
	$(top_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@cat $(top_REPORTS)/6_final.slack.txt

# Files written with the database of their stage. Each stage reads its
# predecessor's constraints, which its stamp must cover, because a change of
# constraints alone leaves the database as it was. Every stage also reads the
# partitions' timing views.
$(top_RESULTS)/1_synth.sdc: $(top_RESULTS)/1_synth.odb ;
$(top_RESULTS)/2_floorplan.sdc: $(top_RESULTS)/2_floorplan.odb ;
$(top_RESULTS)/3_place.sdc: $(top_RESULTS)/3_place.odb ;
$(top_RESULTS)/4_cts.sdc: $(top_RESULTS)/4_cts.odb ;
$(top_RESULTS)/5_1_grt.sdc: $(top_RESULTS)/5_1_grt.odb ;
$(top_RESULTS)/5_route.sdc: $(top_RESULTS)/5_route.odb ;
$(top_RESULTS)/6_final.v $(top_RESULTS)/6_final.spef $(top_RESULTS)/6_final.sdc: $(top_RESULTS)/6_final.def ;

# GDS with the partitions' layouts merged in
$(top_STAMPS)/gds.sha: $(top_RESULTS)/6_final.def $(top_LAYOUTS) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/6_final.gds: $(top_STAMPS)/gds.sha
	$(top_ORFS) do-gds

# Timing views, one corner a session, and LEF of the routed top for the chip
$(top_STAMPS)/abstract.sha: $(top_RESULTS)/6_final.def $(top_RESULTS)/6_final.odb $(top_RESULTS)/6_final.sdc \
    $(top_RESULTS)/6_final.spef $(top_VIEWS) flow/write_abstract.tcl $(top_CONFIG) FORCE
	$(call content_stamp,$(top_STAGE))

$(top_RESULTS)/rcfl_top.lef: $(top_STAMPS)/abstract.sha
	$(foreach corner,slow fast typical,$(top_ORFS) run CORNERS=$(corner) ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$(abspath flow/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$(corner) > /dev/null &&) true

# ------------------------------------------------------------------------------
# Picture and early sign-off
# ------------------------------------------------------------------------------

# Picture of the routed top, drawn by openroad from the DEF
$(top_DIR)/picture.png: $(top_RESULTS)/6_final.def flow/top_picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ADDITIONAL_LEFS="$(abspath $(cbank_RESULTS)/rcfl_cbank.lef $(flist_RESULTS)/rcfl_flist.lef)" \
	  PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top_picture.tcl > $(top_DIR)/picture.log 2>&1

# Constraints of the synthesized top, which needs no partition views
.PHONY: early-top early-top-placed
early-top: $(top_DIR)/synth/rcfl_top.v
	signoff run signoff/rcfl_top.toml --early $< --out $(BUILD)/signoff/rcfl_top.early

# Constraints and taps of the placed top
early-top-placed: $(top_RESULTS)/3_place.def
	signoff run signoff/rcfl_top.toml --early $< --out $(BUILD)/signoff/rcfl_top.early_placed

# ------------------------------------------------------------------------------
# Own checks of the placed top
# ------------------------------------------------------------------------------

# Each partition's utilization is judged on the routed DEF that its views come
# from, and the top's own cells are reported against the area outside them.
top_PARTITION_LEFS = $(addsuffix .lef,$(top_CBANK_VIEWS) $(top_FLIST_VIEWS))
top_PARTITION_DEFS = $(addsuffix 6_final.def,$(dir $(top_CBANK_VIEWS) $(top_FLIST_VIEWS)))
top_CELL_CHECK     = $(addprefix --partition-lef ,$(top_PARTITION_LEFS)) $(addprefix --partition-def ,$(top_PARTITION_DEFS))

# Floorplan and scan targets of the placed top, its utilization and SLVT share
.PHONY: check-floorplan-top
check-floorplan-top: $(top_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --chains rcfl_top $(top_RESULTS)/3_place.def \
	  $(addprefix --partition-lef ,$(top_PARTITION_LEFS))
	python3 scripts/check_cells.py $(top_RESULTS)/3_place.def $(top_CELL_CHECK)

# ------------------------------------------------------------------------------
# Own checks of the released top
# ------------------------------------------------------------------------------

# Shift through every chain, partitions included, on the routed netlists
.PHONY: scan-shift-top
scan-shift-top: $(top_RELEASE)/6_final.def
	python3 scripts/top_scan_shift.py --netlist $(top_RELEASE)/6_final.v \
	  --chains $(top_RELEASE_REPORTS)/scan_chains.tsv \
	  --partition rcfl_cbank=$(cbank_RESULTS)/6_final.v,$(cbank_DIR)/reports/asap7/rcfl_cbank/base/scan_chains.tsv \
	  --partition rcfl_flist=$(flist_RESULTS)/6_final.v,$(flist_DIR)/reports/asap7/rcfl_flist/base/scan_chains.tsv \
	  --model models/fakeregfile_128x64.v --model models/fakeram_256x128.v \
	  --work $(top_DIR)/scan_shift --simulator '$(SIMULATE)'

# Skew of the top's registers, and each partition's registers against them
.PHONY: check-clock-top
check-clock-top: $(top_RELEASE)/6_final.def
	python3 scripts/top_clock.py $(top_RELEASE_REPORTS)/6_final.clock.tsv \
	  $(foreach corner,slow fast,--view rcfl_cbank:$(corner)=$(top_CBANK_VIEWS)_$(corner).lib \
	                             --view rcfl_flist:$(corner)=$(top_FLIST_VIEWS)_$(corner).lib)

# Channels between partitions, the M7 tracks kept for the chip, and the top's
# own cells
.PHONY: check-layout-top
check-layout-top: $(top_RELEASE)/6_final.def
	python3 scripts/top_channels.py $< --lef $(top_CBANK_VIEWS).lef --lef $(top_FLIST_VIEWS).lef
	python3 scripts/check_cells.py $< $(top_CELL_CHECK)
	python3 scripts/top_m7_tracks.py $< --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Setup and hold across the hierarchy, each partition copy with its own parasitics
top_COPIES = $(foreach bank,0 1 2 3,--partition 'g_cbank\[$(bank)\].u_cbank=$(cbank_RESULTS)/6_final.v,$(cbank_RESULTS)/6_final.spef') \
             --partition u_flist=$(flist_RESULTS)/6_final.v,$(flist_RESULTS)/6_final.spef

.PHONY: flat-timing-top
flat-timing-top: $(top_RELEASE)/6_final.def
	python3 scripts/top_flat_timing.py --netlist $(top_RELEASE)/6_final.v --spef $(top_RELEASE)/6_final.spef \
	  $(top_COPIES) --sdc func=constraints/rcfl_top.func.sdc --sdc shift=constraints/rcfl_top.shift.sdc \
	  --work $(top_DIR)/flat_timing --jobs $(FLOW_THREADS)

# Hold buffers of the routed top by path class, each class timed in both
# modes on the partitions' views, and held to half of release 1.2's count
top_HOLD_BUFFERS = 800
top_CELL_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,'$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_*VT_TT_*.lib*')

.PHONY: hold-buffers-top
hold-buffers-top: $(top_RELEASE)/6_final.def
	python3 scripts/hold_buffers.py --netlist $(top_RELEASE)/6_final.v $(addprefix --liberty ,$(top_CELL_LIBS)) \
	  --partition rcfl_cbank=$(cbank_RESULTS)/6_final.v --partition rcfl_flist=$(flist_RESULTS)/6_final.v \
	  --log '$(top_RELEASE_LOGS)/*.log' --spef $(top_RELEASE)/6_final.spef \
	  $(foreach corner,slow fast,--view rcfl_cbank:$(corner)=$(top_CBANK_VIEWS)_$(corner).lib \
	                             --view rcfl_flist:$(corner)=$(top_FLIST_VIEWS)_$(corner).lib) \
	  --sdc func=constraints/rcfl_top.func.sdc --sdc shift=constraints/rcfl_top.shift.sdc \
	  --most $(top_HOLD_BUFFERS) --work $(top_DIR)/hold_buffers --jobs $(FLOW_THREADS)

# IR drop of the top and the worst partition added, from each level's sign-off
.PHONY: ir-drop-top
ir-drop-top:
	python3 scripts/top_ir_drop.py --top $(BUILD)/signoff/rcfl_top \
	  --partition rcfl_cbank=$(BUILD)/signoff/rcfl_cbank --partition rcfl_flist=$(BUILD)/signoff/rcfl_flist

.PHONY: synth-top floorplan-top global-place-top place-top picture-top abstract-top
.PHONY: cts-top global-route-top route-top final-top gds-top checks-top
synth-top:        $(top_DIR)/synth/rcfl_top.v
floorplan-top:    $(top_RESULTS)/2_floorplan.odb
global-place-top: $(top_RESULTS)/3_3_place_gp.odb
place-top:        $(top_RESULTS)/3_place.odb
	@cat $(top_REPORTS)/3_place.slack.txt
picture-top:      $(top_DIR)/picture.png
cts-top:          $(top_RESULTS)/4_cts.odb
global-route-top: $(top_RESULTS)/5_1_grt.odb
route-top:        $(top_RESULTS)/5_route.odb
final-top:        $(top_RESULTS)/6_final.def
gds-top:          $(top_RESULTS)/6_final.gds
abstract-top:     $(top_RESULTS)/rcfl_top.lef
checks-top:       scan-shift-top check-clock-top check-layout-top flat-timing-top ir-drop-top
