# ==============================================================================
# final.mk: final revision laid out in the base revision's frame
# ==============================================================================

# The final netlists are those that the final revision's synthesis writes
# from the patched copy of the RTL (make synth-final). Each level's layout
# starts from its base revision's routed database, which must be built first.

# The base revision's routed databases come with their DEF.
$(cbank_RESULTS)/6_final.odb: $(cbank_RESULTS)/6_final.def ;
$(flist_RESULTS)/6_final.odb: $(flist_RESULTS)/6_final.def ;
$(top_RESULTS)/6_final.odb: $(top_RESULTS)/6_final.def ;

# ------------------------------------------------------------------------------
# Hook scripts by stage
# ------------------------------------------------------------------------------

final_FRAME = flow/frame.tcl flow/frame_util.tcl
final_FLOORPLAN = flow/frame_floorplan.tcl flow/frame_tracks.tcl flow/frame_macros.tcl flow/frame_taps.tcl \
                  flow/frame_pdn.tcl flow/frame_check.tcl flow/frame_util.tcl flow/before_floorplan.tcl \
                  flow/scan_swap.tcl flow/check_supply.tcl flow/after_floorplan.tcl flow/stage_util.tcl \
                  flow/spare_cells.tcl flow/spare_util.tcl

cbank_final_HOOKS_floorplan    = $(final_FLOORPLAN) flow/partition_pdn.tcl
cbank_final_HOOKS_global_place = flow/after_global_place.tcl flow/scan_stitch.tcl flow/stage_util.tcl \
                                 flow/spare_place.tcl flow/spare_util.tcl
cbank_final_HOOKS_place        = flow/after_detail_place.tcl flow/stage_util.tcl
cbank_final_HOOKS_cts          = flow/before_cts.tcl flow/after_cts.tcl
cbank_final_HOOKS_global_route = flow/after_global_route.tcl
cbank_final_HOOKS_final        = flow/after_final_report.tcl

flist_final_HOOKS_floorplan    = $(cbank_final_HOOKS_floorplan)
flist_final_HOOKS_global_place = $(cbank_final_HOOKS_global_place)
flist_final_HOOKS_place        = $(cbank_final_HOOKS_place)
flist_final_HOOKS_cts          = $(cbank_final_HOOKS_cts)
flist_final_HOOKS_global_route = $(cbank_final_HOOKS_global_route)
flist_final_HOOKS_final        = $(cbank_final_HOOKS_final)

top_final_HOOKS_floorplan    = $(final_FLOORPLAN) flow/top_pdn.tcl flow/top_taps.tcl
top_final_HOOKS_global_place = flow/top_before_place.tcl tools/repair_hooks.tcl flow/top_global_place.tcl flow/top_scan.tcl flow/top_util.tcl flow/stage_util.tcl \
                               flow/spare_place.tcl flow/spare_util.tcl
top_final_HOOKS_place        = flow/top_placed.tcl flow/check_supply.tcl flow/stage_util.tcl
top_final_HOOKS_cts          = flow/top_before_cts.tcl flow/top_after_cts.tcl flow/top_util.tcl
top_final_HOOKS_global_route = flow/top_before_global_route.tcl flow/top_global_route.tcl
top_final_HOOKS_route        = flow/top_detail_route.tcl tools/repair_hooks.tcl
top_final_HOOKS_final        = flow/top_final_report.tcl

# ------------------------------------------------------------------------------
# Settings by level
# ------------------------------------------------------------------------------

cbank_final_DIR     = $(BUILD)/flow_cbank_final
cbank_final_NETLIST ?= $(BUILD)/flow_final_cbank/synth/rcfl_cbank.v
cbank_final_BASE    = $(cbank_RESULTS)/6_final.odb
cbank_final_CONFIG  = flow/rcfl_cbank_final.mk flow/final_layout.mk $(cbank_CONFIG) flow/partition_route.mk
cbank_final_ARGS    =

flist_final_DIR     = $(BUILD)/flow_flist_final
flist_final_NETLIST ?= $(BUILD)/flow_final_flist/synth/rcfl_flist.v
flist_final_BASE    = $(flist_RESULTS)/6_final.odb
flist_final_CONFIG  = flow/rcfl_flist_final.mk flow/final_layout.mk $(flist_CONFIG) flow/partition_route.mk
flist_final_ARGS    =

# The top takes the final partitions' views and layouts.
top_final_CBANK_VIEWS = $(cbank_final_RESULTS)/rcfl_cbank
top_final_FLIST_VIEWS = $(flist_final_RESULTS)/rcfl_flist

top_final_DIR     = $(BUILD)/flow_top_final
top_final_RELEASE         = $(top_final_DIR)/results/asap7/rcfl_top/base
top_final_RELEASE_REPORTS = $(top_final_DIR)/reports/asap7/rcfl_top/base
top_final_RELEASE_LOGS    = $(top_final_DIR)/logs/asap7/rcfl_top/base
top_final_NETLIST ?= $(BUILD)/flow_final_top/synth/rcfl_top.v
top_final_DONT_USE = $(top_DONT_USE)
top_final_BASE    = $(top_RESULTS)/6_final.odb
top_final_CONFIG  = flow/rcfl_top_final.mk flow/final_layout.mk $(top_CONFIG)
top_final_VIEWS   = $(foreach view,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS),\
                      $(view).lef $(view)_slow.lib $(view)_fast.lib $(view)_typical.lib)
top_final_LAYOUTS = $(cbank_final_RESULTS)/6_final.gds $(flist_final_RESULTS)/6_final.gds
top_final_ARGS    = CBANK_LAYOUT=$(abspath $(cbank_final_RESULTS)/6_final.gds) \
                    FLIST_LAYOUT=$(abspath $(flist_final_RESULTS)/6_final.gds) \
                    CBANK_VIEWS=$(abspath $(top_final_CBANK_VIEWS)) FLIST_VIEWS=$(abspath $(top_final_FLIST_VIEWS))

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

# $(1) short name, $(2) level. The stages are the base revision's, with the
# floorplan read from the frame. The stock flow then skips the placement of
# pins, which the frame has placed.
define final_rules

$(1)_final_RESULTS = $$($(1)_final_DIR)/results/asap7/$(2)/base
$(1)_final_REPORTS = $$($(1)_final_DIR)/reports/asap7/$(2)/base
$(1)_final_STAMPS  = $$($(1)_final_DIR)/stamps
$(1)_final_ROUTE   = $$($(1)_final_CONFIG) flow/stage_util.tcl
$(1)_final_STAGE   = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$$(abspath flow/$(2)_final.mk) WORK_HOME=$$(abspath $$($(1)_final_DIR)) \
                     FRAME_BASE=$$(abspath $$($(1)_final_BASE)) \
                     OPENROAD_EXE=$$(PNR_EXE) DONT_USE_CELLS='$$(or $$($(1)_final_DONT_USE),$$(FLOW_DONT_USE))' PNR_CTS_OPTIONS='$$(or $$(PNR_CTS_OPTIONS_$(1)_final),$$(PNR_CTS_OPTIONS))' \
                     $$($(1)_final_ARGS)
$(1)_final_ORFS    = $$($(1)_final_STAGE) NUM_CORES=$$(FLOW_THREADS)

# Frame: outline, rows, tracks, pins, macros, blockages and supply wiring of
# the base revision's routed database, with its list of taps
$$($(1)_final_STAMPS)/frame.sha: $$($(1)_final_BASE) $$(final_FRAME) $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_DIR)/frame.def: $$($(1)_final_STAMPS)/frame.sha
	$$($(1)_final_ORFS) run RUN_SCRIPT=$$(abspath flow/frame.tcl) RUN_LOG_NAME_STEM=frame > /dev/null
	@grep -h "FLW-0991" $$($(1)_final_DIR)/logs/asap7/$(2)/base/frame.log

$$($(1)_final_DIR)/frame_taps.tsv $$($(1)_final_DIR)/frame.tsv: $$($(1)_final_DIR)/frame.def ;

# Netlist into the layout database
$$($(1)_final_STAMPS)/synth_odb.sha: $$($(1)_final_NETLIST) constraints/$(2).flow.sdc constraints/$(2).func.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/1_synth.odb: $$($(1)_final_STAMPS)/synth_odb.sha
	@mkdir -p $$(@D)
	cp $$($(1)_final_NETLIST) $$(@D)/1_2_yosys.v
	cp constraints/$(2).flow.sdc $$(@D)/1_2_yosys.sdc
	$$($(1)_final_ORFS) do-1_synth
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $$($(1)_final_DIR)/logs/asap7/$(2)/base/1_synth.log; then \
	  echo "constraints name objects that do not exist"; rm -f $$@; exit 1; fi

# Floorplan from the frame, scan flops, taps from the list, supply connections
$$($(1)_final_STAMPS)/floorplan.sha: $$($(1)_final_RESULTS)/1_synth.odb $$($(1)_final_RESULTS)/1_synth.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_DIR)/frame.def $$($(1)_final_DIR)/frame_taps.tsv $$($(1)_final_DIR)/frame.tsv \
    $$($(1)_final_HOOKS_floorplan) $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/2_floorplan.odb: $$($(1)_final_STAMPS)/floorplan.sha
	$$($(1)_final_ORFS) do-floorplan

# Global placement and the scan chains
$$($(1)_final_STAMPS)/global_place.sha: $$($(1)_final_RESULTS)/2_floorplan.odb $$($(1)_final_RESULTS)/2_floorplan.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_global_place) $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/3_3_place_gp.odb: $$($(1)_final_STAMPS)/global_place.sha
	$$($(1)_final_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$$($(1)_final_STAMPS)/place.sha: $$($(1)_final_RESULTS)/3_3_place_gp.odb $$($(1)_final_RESULTS)/2_floorplan.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_place) $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/3_place.odb: $$($(1)_final_STAMPS)/place.sha
	$$($(1)_final_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_final_RESULTS)/3_place.def: $$($(1)_final_RESULTS)/3_place.odb ;

# Clock tree, then timing repair against it
$$($(1)_final_STAMPS)/cts.sha: $$($(1)_final_RESULTS)/3_place.odb $$($(1)_final_RESULTS)/3_place.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_cts) \
    constraints/$(2).flow.sdc constraints/$(2).func.sdc $$($(1)_final_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/4_cts.odb: $$($(1)_final_STAMPS)/cts.sha
	$$($(1)_final_ORFS) do-cts
	@cat $$($(1)_final_REPORTS)/4_cts.slack.txt

# Global route, with repair on its parasitics
$$($(1)_final_STAMPS)/global_route.sha: $$($(1)_final_RESULTS)/4_cts.odb $$($(1)_final_RESULTS)/4_cts.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_global_route) $$($(1)_final_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/5_1_grt.odb: $$($(1)_final_STAMPS)/global_route.sha
	$$($(1)_final_ORFS) do-5_1_grt
	@cat $$($(1)_final_REPORTS)/5_1_grt.slack.txt

# Detailed route and filler cells
$$($(1)_final_STAMPS)/route.sha: $$($(1)_final_RESULTS)/5_1_grt.odb $$($(1)_final_RESULTS)/5_1_grt.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_route) $$($(1)_final_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/5_route.odb: $$($(1)_final_STAMPS)/route.sha
	$$($(1)_final_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and reports
$$($(1)_final_STAMPS)/final.sha: $$($(1)_final_RESULTS)/5_route.odb $$($(1)_final_RESULTS)/5_route.sdc \
    $$($(1)_final_VIEWS) $$($(1)_final_HOOKS_final) $$($(1)_final_ROUTE) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/6_final.def: $$($(1)_final_STAMPS)/final.sha
	$$($(1)_final_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@cat $$($(1)_final_REPORTS)/6_final.slack.txt

# Constraints and parasitics written with the database of their stage. Each
# stage reads its predecessor's constraints, which its stamp must cover,
# because a change of constraints alone leaves the database as it was.
$$($(1)_final_RESULTS)/1_synth.sdc: $$($(1)_final_RESULTS)/1_synth.odb ;
$$($(1)_final_RESULTS)/2_floorplan.sdc: $$($(1)_final_RESULTS)/2_floorplan.odb ;
$$($(1)_final_RESULTS)/3_place.sdc: $$($(1)_final_RESULTS)/3_place.odb ;
$$($(1)_final_RESULTS)/4_cts.sdc: $$($(1)_final_RESULTS)/4_cts.odb ;
$$($(1)_final_RESULTS)/5_1_grt.sdc: $$($(1)_final_RESULTS)/5_1_grt.odb ;
$$($(1)_final_RESULTS)/5_route.sdc: $$($(1)_final_RESULTS)/5_route.odb ;
$$($(1)_final_RESULTS)/6_final.odb $$($(1)_final_RESULTS)/6_final.v: $$($(1)_final_RESULTS)/6_final.def ;
$$($(1)_final_RESULTS)/6_final.sdc $$($(1)_final_RESULTS)/6_final.spef: $$($(1)_final_RESULTS)/6_final.def ;

# GDS, with the final partitions' layouts merged in at the top
$$($(1)_final_STAMPS)/gds.sha: $$($(1)_final_RESULTS)/6_final.def $$($(1)_final_LAYOUTS) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/6_final.gds: $$($(1)_final_STAMPS)/gds.sha
	$$($(1)_final_ORFS) do-gds

# Timing views, one corner a session, and LEF
$$($(1)_final_STAMPS)/abstract.sha: $$($(1)_final_RESULTS)/6_final.def $$($(1)_final_RESULTS)/6_final.odb \
    $$($(1)_final_RESULTS)/6_final.sdc $$($(1)_final_RESULTS)/6_final.spef $$($(1)_final_VIEWS) \
    flow/write_abstract.tcl $$($(1)_final_CONFIG) FORCE
	$$(call content_stamp,$$($(1)_final_STAGE))

$$($(1)_final_RESULTS)/$(2).lef: $$($(1)_final_STAMPS)/abstract.sha
	$$(foreach corner,slow fast typical,$$($(1)_final_ORFS) run CORNERS=$$(corner) ABSTRACT_STAGE=6_final \
	  RUN_SCRIPT=$$(abspath flow/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$(corner) > /dev/null &&) true

.PHONY: frame-$(1)-final floorplan-$(1)-final place-$(1)-final cts-$(1)-final route-$(1)-final
.PHONY: final-$(1)-final gds-$(1)-final abstract-$(1)-final
frame-$(1)-final:     $$($(1)_final_DIR)/frame.def
floorplan-$(1)-final: $$($(1)_final_RESULTS)/2_floorplan.odb
place-$(1)-final:     $$($(1)_final_RESULTS)/3_place.odb
	@cat $$($(1)_final_REPORTS)/3_place.slack.txt
cts-$(1)-final:       $$($(1)_final_RESULTS)/4_cts.odb
route-$(1)-final:     $$($(1)_final_RESULTS)/5_route.odb
final-$(1)-final:     $$($(1)_final_RESULTS)/6_final.def
gds-$(1)-final:       $$($(1)_final_RESULTS)/6_final.gds
abstract-$(1)-final:  $$($(1)_final_RESULTS)/$(2).lef

endef

$(eval $(call final_rules,cbank,rcfl_cbank))
$(eval $(call final_rules,flist,rcfl_flist))
$(eval $(call final_rules,top,rcfl_top))

# The timing views come with the LEF of their partition.
$(foreach corner,slow fast typical,$(top_final_CBANK_VIEWS)_$(corner).lib): $(top_final_CBANK_VIEWS).lef ;
$(foreach corner,slow fast typical,$(top_final_FLIST_VIEWS)_$(corner).lib): $(top_final_FLIST_VIEWS).lef ;

# ------------------------------------------------------------------------------
# Own checks of the final layouts
# ------------------------------------------------------------------------------

# Utilization, SLVT share and clock of each level, with the base revision's
# limits, and at the top the channels and the M7 tracks kept for the chip
.PHONY: check-layout-cbank-final check-layout-flist-final check-layout-top-final
check-layout-cbank-final: $(cbank_final_RESULTS)/6_final.def
	python3 scripts/check_cells.py --spares $<
	python3 scripts/check_clock.py $(cbank_final_REPORTS)/6_final.clock.tsv

check-layout-flist-final: $(flist_final_RESULTS)/6_final.def
	python3 scripts/check_cells.py --spares $<
	python3 scripts/check_clock.py $(flist_final_REPORTS)/6_final.clock.tsv

check-layout-top-final: $(top_final_RELEASE)/6_final.def
	python3 scripts/top_channels.py $< --lef $(top_final_CBANK_VIEWS).lef --lef $(top_final_FLIST_VIEWS).lef
	python3 scripts/check_cells.py $< $(foreach view,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS),\
	  --partition-lef $(view).lef --partition-def $(dir $(view))6_final.def)
	python3 scripts/top_m7_tracks.py $< --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Shift through every chain of the final netlists, the top's through every level
.PHONY: scan-shift-cbank-final scan-shift-flist-final scan-shift-top-final
scan-shift-cbank-final: $(cbank_final_RESULTS)/6_final.def
	python3 scripts/scan_shift.py --top rcfl_cbank --netlist $(cbank_final_RESULTS)/6_final.v \
	  --chains $(cbank_final_REPORTS)/scan_chains.tsv --model models/fakeregfile_128x64.v \
	  --work $(cbank_final_DIR)/scan_shift --simulator '$(SIMULATE)'

scan-shift-flist-final: $(flist_final_RESULTS)/6_final.def
	python3 scripts/scan_shift.py --top rcfl_flist --netlist $(flist_final_RESULTS)/6_final.v \
	  --chains $(flist_final_REPORTS)/scan_chains.tsv --model models/fakeram_256x128.v \
	  --work $(flist_final_DIR)/scan_shift --simulator '$(SIMULATE)'

scan-shift-top-final: $(top_final_RELEASE)/6_final.def
	python3 scripts/top_scan_shift.py --netlist $(top_final_RELEASE)/6_final.v \
	  --chains $(top_final_RELEASE_REPORTS)/scan_chains.tsv \
	  --partition rcfl_cbank=$(cbank_final_RESULTS)/6_final.v,$(cbank_final_REPORTS)/scan_chains.tsv \
	  --partition rcfl_flist=$(flist_final_RESULTS)/6_final.v,$(flist_final_REPORTS)/scan_chains.tsv \
	  --model models/fakeregfile_128x64.v --model models/fakeram_256x128.v \
	  --work $(top_final_DIR)/scan_shift --simulator '$(SIMULATE)'

# Clock balance of the final partitions against the final top
.PHONY: check-clock-top-final
check-clock-top-final: $(top_final_RELEASE)/6_final.def
	python3 scripts/top_clock.py $(top_final_RELEASE_REPORTS)/6_final.clock.tsv \
	  $(foreach corner,slow fast,--view rcfl_cbank:$(corner)=$(top_final_CBANK_VIEWS)_$(corner).lib \
	                             --view rcfl_flist:$(corner)=$(top_final_FLIST_VIEWS)_$(corner).lib)

# Setup and hold across the final levels, each partition copy with its own parasitics
top_final_COPIES = $(foreach bank,0 1 2 3,--partition 'g_cbank\[$(bank)\].u_cbank=$(cbank_final_RESULTS)/6_final.v,$(cbank_final_RESULTS)/6_final.spef') \
                   --partition u_flist=$(flist_final_RESULTS)/6_final.v,$(flist_final_RESULTS)/6_final.spef

.PHONY: flat-timing-top-final
flat-timing-top-final: $(top_final_RELEASE)/6_final.def
	python3 scripts/top_flat_timing.py --netlist $(top_final_RELEASE)/6_final.v --spef $(top_final_RELEASE)/6_final.spef \
	  $(top_final_COPIES) --sdc func=constraints/rcfl_top.func.sdc --sdc shift=constraints/rcfl_top.shift.sdc \
	  --work $(top_final_DIR)/flat_timing --jobs $(FLOW_THREADS)

# Four-state check after reset on the final netlists, which are only checked
# for, never built from here
XCHECK_FINAL_NETLISTS = $(top_final_RELEASE)/6_final.v $(cbank_final_RESULTS)/6_final.v $(flist_final_RESULTS)/6_final.v

.PHONY: xcheck-netlist-final
xcheck-netlist-final: final-tree
	@for netlist in $(XCHECK_FINAL_NETLISTS); do \
	  test -f $$netlist || { echo "xcheck-netlist-final: missing $$netlist"; exit 1; }; done
	@mkdir -p $(XCHECK_FINAL_DIR)/netlist
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; scan_shift.write_cell_library(sys.argv[1])' \
	  $(XCHECK_FINAL_DIR)/netlist/cells.v
	$(call xcheck_run,$(XCHECK_FINAL_DIR)/netlist,RCFL_XCHECK_NETLIST,$(XCHECK_FINAL_DIR)/netlist/cells.v \
	  $(addprefix $(FINAL)/,$(XCHECK_MACROS)) $(XCHECK_FINAL_NETLISTS),$(XCHECK_FINAL_BENCH))

# IR drop of the final top and the worst final partition added, from each sign-off
.PHONY: ir-drop-top-final
ir-drop-top-final:
	python3 scripts/top_ir_drop.py --top $(BUILD)/signoff/rcfl_top_final \
	  --partition rcfl_cbank=$(BUILD)/signoff/rcfl_cbank_final --partition rcfl_flist=$(BUILD)/signoff/rcfl_flist_final

# Floorplan and scan targets of the placed final top, as for the base top
top_final_PARTITION_LEFS = $(addsuffix .lef,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS))

.PHONY: check-floorplan-top-final
check-floorplan-top-final: $(top_final_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --chains rcfl_top $(top_final_RESULTS)/3_place.def \
	  $(addprefix --partition-lef ,$(top_final_PARTITION_LEFS))

# Hold buffers of the released final top by path class, as for the base top,
# held to half of release 1.2's count
top_final_HOLD_BUFFERS = 767

.PHONY: hold-buffers-top-final
hold-buffers-top-final: $(top_final_RELEASE)/6_final.def
	python3 scripts/hold_buffers.py --netlist $(top_final_RELEASE)/6_final.v $(addprefix --liberty ,$(top_CELL_LIBS)) \
	  --partition rcfl_cbank=$(cbank_final_RESULTS)/6_final.v --partition rcfl_flist=$(flist_final_RESULTS)/6_final.v \
	  --log '$(top_final_RELEASE_LOGS)/*.log' --spef $(top_final_RELEASE)/6_final.spef \
	  $(foreach corner,slow fast,--view rcfl_cbank:$(corner)=$(top_final_CBANK_VIEWS)_$(corner).lib \
	                             --view rcfl_flist:$(corner)=$(top_final_FLIST_VIEWS)_$(corner).lib) \
	  --sdc func=constraints/rcfl_top.func.sdc --sdc shift=constraints/rcfl_top.shift.sdc \
	  --most $(top_final_HOLD_BUFFERS) --work $(top_final_DIR)/hold_buffers --jobs $(FLOW_THREADS)

.PHONY: checks-final
checks-final: scan-shift-cbank-final scan-shift-flist-final scan-shift-top-final check-layout-cbank-final \
              check-layout-flist-final check-layout-top-final check-clock-top-final flat-timing-top-final ir-drop-top-final \
              xcheck-netlist-final check-floorplan-top-final hold-buffers-top-final
