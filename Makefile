# ==============================================================================
# Makefile: build, checks and sign-off of Abaya-RCFL
# ==============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include murphi/model.mk
-include flow/top.mk
include eco/final.mk
include flow/final.mk
include eco/start.mk

LEVELS = rcfl_top rcfl_cbank rcfl_flist

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

.PHONY: help ci function
help:
	@echo "make ci          landing checks (what CI runs)"
	@echo "make function    lock, design, bench and mutants at every level"
	@echo "make model       Murphi models of the ordering rules"
	@echo "make proof-queue bounded proof of the bank queue's assertions"
	@echo "make synth place abstract   partition flow through placement"
	@echo "make xcheck      four-state check of the control outputs on the RTL"
	@echo "make xcheck-netlist   the same on the routed netlists"
	@echo "make xcheck-final     four-state check of the final revision's RTL"
	@echo "make xcheck-netlist-final   the same on the final revision's routed netlists"
	@echo "make check-pins  routed pins of both revisions against the pin files"
	@echo "make start       release 1.1's routed layouts, rebuilt into build/start and checked"

ci:
	scripts/ci.sh

function: $(addprefix function-,$(LEVELS))

function-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$*.function

# ------------------------------------------------------------------------------
# Early sign-off: constraints and taps on the placed partitions
# ------------------------------------------------------------------------------

.PHONY: early-rcfl_cbank early-rcfl_flist
early-rcfl_cbank: place-cbank
	signoff run signoff/rcfl_cbank.toml --early $(cbank_RESULTS)/3_place.def --out $(BUILD)/signoff/rcfl_cbank.early

early-rcfl_flist: place-flist
	signoff run signoff/rcfl_flist.toml --early $(flist_RESULTS)/3_place.def --out $(BUILD)/signoff/rcfl_flist.early

# ------------------------------------------------------------------------------
# Four-state check: no control output unknown after reset
# ------------------------------------------------------------------------------

XCHECK_DIR    = $(BUILD)/xcheck
XCHECK_BENCH  = tb/rcfl_xcheck.sv
XCHECK_RTL    = $(rtl_common) $(foreach level,cbank flist top,$(sort $(wildcard rtl/$(level)/*.sv)))
XCHECK_MODELS = $(sort $(wildcard models/*.v))

# The simulator exits non-zero on any error, and the log must hold the pass
# line. $(1) folder, $(2) defines, $(3) sources, $(4) bench if not the base's
define xcheck_run
	@mkdir -p $(1)
	timeout 600 $(call SIMULATE_BENCH,rcfl_xcheck,$(2),$(3) $(or $(4),$(XCHECK_BENCH))) > $(1)/simulation.log 2>&1 \
	  || { tail -30 $(1)/simulation.log; echo "xcheck failed: see $(1)/simulation.log"; exit 1; }
	@grep -q "^XCHECK PASS" $(1)/simulation.log || { tail -30 $(1)/simulation.log; echo "xcheck: no pass line"; exit 1; }
	@grep -E "^(FIGURE|traffic|checked|outputs|XCHECK)" $(1)/simulation.log
endef

.PHONY: xcheck
xcheck:
	$(call xcheck_run,$(XCHECK_DIR),,$(XCHECK_MODELS) $(XCHECK_RTL))

# The same bench on the routed top and partition netlists, with the kit's
# cell models. The netlists are only checked for, never built from here.
XCHECK_NETLISTS = $(top_RELEASE)/6_final.v $(cbank_RESULTS)/6_final.v $(flist_RESULTS)/6_final.v
XCHECK_MACROS   = models/fakeregfile_128x64.v models/fakeram_256x128.v

.PHONY: xcheck-netlist
xcheck-netlist:
	@for netlist in $(XCHECK_NETLISTS); do \
	  test -f $$netlist || { echo "xcheck-netlist: missing $$netlist"; exit 1; }; done
	@mkdir -p $(XCHECK_DIR)/netlist
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; scan_shift.write_cell_library(sys.argv[1])' \
	  $(XCHECK_DIR)/netlist/cells.v
	$(call xcheck_run,$(XCHECK_DIR)/netlist,RCFL_XCHECK_NETLIST,$(XCHECK_DIR)/netlist/cells.v $(XCHECK_MACROS) $(XCHECK_NETLISTS))

# ------------------------------------------------------------------------------
# Bounded proof of the bank queue's assertions
# ------------------------------------------------------------------------------

# The bench never writes eight or more lanes to one bank in a cycle, so the
# write window and the lane ranks past that are proved instead, from reset
# with the credits assumed. Outside CI, about four minutes.
.PHONY: proof-queue
proof-queue:
	@mkdir -p $(BUILD)/proof
	cd tests/cases/queue_window && sby -f -d $(abspath $(BUILD))/proof/queue_window queue_window.sby

# ------------------------------------------------------------------------------
# Pins of release 1.0
# ------------------------------------------------------------------------------

# The pin files are written once from the routed databases of release 1.0
# (tag v1.0), built in the folder given as RELEASE_BUILD.
PIN_SOURCE = release 1.0 (commit c0db96f)

.PHONY: pin-files check-pins
pin-files:
	@test -n "$(RELEASE_BUILD)" || { echo "pin-files: RELEASE_BUILD must name the build folder of release 1.0"; exit 1; }
	$(foreach level,cbank flist top,python3 scripts/pin_file.py write --level rcfl_$(level) --source '$(PIN_SOURCE)' \
	  --output pins/rcfl_$(level).pins $(RELEASE_BUILD)/flow_$(level)/results/asap7/rcfl_$(level)/base/6_final.def &&) true

# Routed pins of every level in both revisions against the pin files. The
# layouts are only read, never built from here.
PIN_LAYOUTS = $(foreach level,cbank flist,\
                rcfl_$(level)=pins/rcfl_$(level).pins,$($(level)_RESULTS)/6_final.def \
                rcfl_$(level)_final=pins/rcfl_$(level).pins,$($(level)_final_RESULTS)/6_final.def) \
              rcfl_top=pins/rcfl_top.pins,$(top_RELEASE)/6_final.def \
              rcfl_top_final=pins/rcfl_top.pins,$(top_final_RELEASE)/6_final.def

check-pins:
	python3 scripts/pin_file.py check $(PIN_LAYOUTS)

# ------------------------------------------------------------------------------
# Whole sign-off of each level
# ------------------------------------------------------------------------------

# make signoff runs the six sign-off runs and every own check to the end, and
# fails at the end if any of them failed. SIGNOFF_FLAGS goes to every run
# (--record to renew runs/signoff.csv, or --release).
#
# Peak memory of a run's whole process tree and its wall time, measured once
# on the release 1.0 layouts with other work beside them (run record f02,
# which also gives the figures of the release run itself):
#
#   run                     jobs  peak      wall
#   rcfl_cbank              4     8.5 GiB   22 min
#   rcfl_top                4     11.4 GiB  86 min
#
# Rule: the four partition runs take two fixed slots (one for each partition,
# base then final), and each top run starts once its layout and its
# partitions' runs exist. Two partition runs, two top runs and the layouts
# (under 1 GiB each at three threads) then stay under 45 GiB of the machine's
# 47 GiB even at their peaks together. The own checks of a revision that time
# or simulate the whole top start after that revision's top run.
SIGNOFF_FLAGS     ?=
SIGNOFF_MAKE_JOBS ?= 6
SIGNOFF_JOBS_PARTITION = 4
SIGNOFF_JOBS_TOP       = 4
SIGNOFF_LOGS = $(BUILD)/logs/signoff

# $(1) configuration, $(2) jobs, $(3) slot or empty. Inside make signoff a
# failed run leaves a mark and lets the runs and checks after it go on.
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/$(1).failed
	$(if $(3),flock $(SIGNOFF_LOGS)/$(3).slot) python3 scripts/measure_run.py $(SIGNOFF_LOGS)/$(1).resources -- \
	  signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
	  $(if $(SIGNOFF_CONTINUE),|| touch $(SIGNOFF_LOGS)/$(1).failed)
endef

.PHONY: signoff signoff-runs own-checks own-checks-base
.PHONY: signoff-rcfl_cbank signoff-rcfl_flist signoff-rcfl_top
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.failed
	@date -u +"make signoff started %FT%TZ" | tee $(SIGNOFF_LOGS)/wall.txt
	$(MAKE) -k -j$(SIGNOFF_MAKE_JOBS) --no-print-directory SIGNOFF_CONTINUE=1 signoff-runs own-checks; \
	  status=$$?; date -u +"make signoff ended %FT%TZ" | tee -a $(SIGNOFF_LOGS)/wall.txt; \
	  failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//'); \
	  for run in $$failed; do echo "sign-off run failed: $$run"; done; \
	  test $$status -eq 0 -a -z "$$failed" || { echo "make signoff: FAIL"; exit 1; }; \
	  echo "make signoff: every sign-off run and own check passed"

signoff-runs: $(addprefix signoff-,$(LEVELS)) $(addsuffix _final,$(addprefix signoff-,$(LEVELS)))

# Every run compares its layout with release 1.1's (make start, [frozen]).
signoff-rcfl_cbank: gds-cbank start
	$(call signoff_run,rcfl_cbank,$(SIGNOFF_JOBS_PARTITION),cbank)

signoff-rcfl_flist: gds-flist start
	$(call signoff_run,rcfl_flist,$(SIGNOFF_JOBS_PARTITION),flist)

# The top's run reads its partitions' runs (levels).
signoff-rcfl_top: gds-top abstract-cbank abstract-flist start signoff-rcfl_cbank signoff-rcfl_flist
	$(call signoff_run,rcfl_top,$(SIGNOFF_JOBS_TOP),)

# The final revision, laid out in the base revision's frame
.PHONY: signoff-rcfl_cbank_final signoff-rcfl_flist_final signoff-rcfl_top_final
signoff-rcfl_cbank_final: gds-cbank-final final-tree start
	$(call signoff_run,rcfl_cbank_final,$(SIGNOFF_JOBS_PARTITION),cbank)

signoff-rcfl_flist_final: gds-flist-final final-tree start
	$(call signoff_run,rcfl_flist_final,$(SIGNOFF_JOBS_PARTITION),flist)

signoff-rcfl_top_final: gds-top-final abstract-cbank-final abstract-flist-final final-tree start \
    signoff-rcfl_cbank_final signoff-rcfl_flist_final
	$(call signoff_run,rcfl_top_final,$(SIGNOFF_JOBS_TOP),)

# Own checks of each revision. The light ones start with their layouts, and
# those that time or simulate the whole top wait for that revision's top run.
# The IR-drop sums read the sign-off reports.
own-checks: own-checks-base checks-final reset-paths-top-final handoff-checks-final

own-checks-base: checks-cbank checks-flist checks-top check-floorplan-top hold-buffers-top reset-paths-top xcheck-netlist \
                 check-pins handoff-checks

# The hand-off constraints take the port reference from each level's run.
.PHONY: handoff-checks handoff-checks-final
handoff-checks: handoff start
	$(MAKE) --no-print-directory check-handoff-lef check-handoff-sdc

handoff-checks-final: handoff-final start
	$(MAKE) --no-print-directory check-handoff-lef-final check-handoff-sdc-final

ifdef SIGNOFF_CONTINUE
scan-shift-top flat-timing-top hold-buffers-top xcheck-netlist ir-drop-top reset-paths-top handoff: | signoff-rcfl_top
scan-shift-top-final flat-timing-top-final xcheck-netlist-final ir-drop-top-final reset-paths-top-final handoff-final \
  hold-buffers-top-final: | signoff-rcfl_top_final
check-pins: | signoff-rcfl_top signoff-rcfl_top_final
endif

# ------------------------------------------------------------------------------
# Reset paths of the tops
# ------------------------------------------------------------------------------

# Sign-off reports only the worst path into each endpoint, which hides most
# paths from the reset synchronizers (review row S2). Every path from them, and
# from the reset pins, is timed in each mode and corner on the top's sign-off
# folder: its layout, parasitics, libraries and the constraints as sign-off read
# them. The constraints cut the reset pins' paths in functional mode, and in
# shift mode scan_mode takes each synchronizer's output off the flops after it.
RESET_STA_SIGNOFF ?= $(BUILD)/signoff
RESET_STA_CUTS     = --cut func=rst_n,reg_rst_n \
                     --cut 'shift=u_reg_frontend.u_reset.rst_q*,u_reset_ctrl.u_sync.rst_q*'

# $(1) configuration
define reset_sta
	@mkdir -p $(BUILD)/reset_sta/$(1)
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  test -f $(RESET_STA_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/sta.tcl || { echo "reset paths: no sign-off timing of $(1)"; exit 1; }
	  RESET_STA_LIBERTY="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(RESET_STA_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/sta.tcl | tr -d '"')" \
	  RESET_STA_DB=$(RESET_STA_SIGNOFF)/$(1)/layout/final.odb RESET_STA_SPEF=$(RESET_STA_SIGNOFF)/$(1)/parasitics/$(corner).spef \
	  RESET_STA_SDC=$(RESET_STA_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/effective.sdc \
	  RESET_STA_OUT=$(BUILD)/reset_sta/$(1)/$(mode).$(corner).tsv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/reset_sta.tcl > $(BUILD)/reset_sta/$(1)/$(mode).$(corner).log 2>&1 \
	  || { tail -20 $(BUILD)/reset_sta/$(1)/$(mode).$(corner).log; exit 1; }
	))
	python3 scripts/reset_sta_check.py $(RESET_STA_CUTS) \
	  $(foreach mode,func shift,$(foreach corner,SS FF,$(mode).$(corner)=$(BUILD)/reset_sta/$(1)/$(mode).$(corner).tsv))
endef

.PHONY: reset-paths-top reset-paths-top-final
reset-paths-top:
	$(call reset_sta,rcfl_top)

reset-paths-top-final:
	$(call reset_sta,rcfl_top_final)

# ------------------------------------------------------------------------------
# Hand-off views for chip integration
# ------------------------------------------------------------------------------

# GDS, LEF, timing views, netlist, parasitics and constraints of each level.
# The LEF is written from the routed DEF and obstructs M7 only around the
# level's own metal. The mode constraints are written for each corner, with
# the port reference that the level's last sign-off run chose at that corner.
# The parasitics are those that the level's last sign-off run extracted and
# timed. Sign-off writes one file for each corner from one set of RC rules,
# and the hand-off gives one file, so the files must be equal.
HANDOFF          = $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS  = SS TT FF
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS     = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_DFFHQNV2X.lef \
                   $(HANDOFF_PLATFORM)/lef/fakeregfile_128x64.lef $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef

# $(1) results, $(2) level, $(3) revision, $(4) sign-off name, $(5) partition LEFs
define handoff_level
	@mkdir -p $(HANDOFF)/$(3)/$(2) $(HANDOFF)/$(3)/logs
	cp $(1)/6_final.gds $(HANDOFF)/$(3)/$(2)/$(2).gds
	cp $(1)/6_final.v $(HANDOFF)/$(3)/$(2)/$(2).v
	cmp -s $(HANDOFF_SIGNOFF)/$(4)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(4)/parasitics/TT.spef \
	  && cmp -s $(HANDOFF_SIGNOFF)/$(4)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(4)/parasitics/FF.spef \
	  || { echo "hand-off: sign-off's parasitics of $(4) are missing or differ between corners"; exit 1; }
	cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/SS.spef $(HANDOFF)/$(3)/$(2)/$(2).spef
	cp $(foreach corner,slow fast typical,$(1)/$(2)_$(corner).lib) $(HANDOFF)/$(3)/$(2)/
	cp $(1)/6_final.sdc $(HANDOFF)/$(3)/$(2)/$(2).sdc
	openroad -python -no_splash -exit scripts/handoff_lef.py --def $(1)/6_final.def \
	  $(addprefix --lef ,$(HANDOFF_LEFS) $(5)) --out $(HANDOFF)/$(3)/$(2)/$(2).lef > $(HANDOFF)/$(3)/logs/$(2).lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(3)/logs/$(2).lef.log; exit 1; }
	@grep -h "^handoff_lef:" $(HANDOFF)/$(3)/logs/$(2).lef.log
	rm -f $(HANDOFF)/$(3)/$(2)/$(2).func.sdc $(HANDOFF)/$(3)/$(2)/$(2).shift.sdc
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/handoff_sdc.py \
	  --sdc constraints/$(2).$(mode).sdc --signoff $(HANDOFF_SIGNOFF)/$(4)/timing/$(mode)/$(corner) \
	  --corner $(corner) --out $(HANDOFF)/$(3)/$(2)/$(2).$(mode).$(corner).sdc &&)) true
endef

.PHONY: handoff handoff-views
handoff: gds-cbank abstract-cbank gds-flist abstract-flist gds-top abstract-top
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	$(call handoff_level,$(cbank_RESULTS),rcfl_cbank,base,rcfl_cbank)
	$(call handoff_level,$(flist_RESULTS),rcfl_flist,base,rcfl_flist)
	$(call handoff_level,$(top_RELEASE),rcfl_top,base,rcfl_top,$(top_PARTITION_LEFS))

# The final revision's views, beside the base revision's
.PHONY: handoff-final handoff-final-views
handoff-final: gds-cbank-final abstract-cbank-final gds-flist-final abstract-flist-final gds-top-final abstract-top-final
	$(MAKE) --no-print-directory handoff-final-views

handoff-final-views:
	$(call handoff_level,$(cbank_final_RESULTS),rcfl_cbank,final,rcfl_cbank_final)
	$(call handoff_level,$(flist_final_RESULTS),rcfl_flist,final,rcfl_flist_final)
	$(call handoff_level,$(top_final_RELEASE),rcfl_top,final,rcfl_top_final,$(addsuffix .lef,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS)))

# ------------------------------------------------------------------------------
# Checks of the hand-off views
# ------------------------------------------------------------------------------

# The kept M7 tracks, x = 0.016 + 0.192 k um from the west edge for k = 0 to
# 1,736, must stay free at wire width in the top's LEF, and every M7 shape of
# the layout must lie inside its obstructions or pins. The partitions route to
# M6 and must hold nothing on M7.
KEPT_TRACKS = 0.016,0.192,1737

# $(1) revision, $(2) results of cbank, flist and top, $(3) partition LEFs of the top
define check_handoff_lef
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/$(1)/rcfl_cbank/rcfl_cbank.lef --def $(word 1,$(2))/6_final.def \
	  $(addprefix --library ,$(HANDOFF_LEFS)) --layer-free
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/$(1)/rcfl_flist/rcfl_flist.lef --def $(word 2,$(2))/6_final.def \
	  $(addprefix --library ,$(HANDOFF_LEFS)) --layer-free
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/$(1)/rcfl_top/rcfl_top.lef --def $(word 3,$(2))/6_final.def \
	  $(addprefix --library ,$(HANDOFF_LEFS) $(3)) --tracks $(KEPT_TRACKS)
endef

# Each top keeps release 1.1's frame, so its hand-off LEF must give the outline
# and pins, supply pins included, of the LEF that the same script writes from
# release 1.1's routed top. The obstructions follow the layout's own metal and
# are left out of the comparison. $(1) revision, $(2) start's layout folder,
# $(3) partition LEFs
HANDOFF_LEF_FRAME = sed '/^  OBS$$/,/^  END$$/d'

define check_handoff_lef_start
	@mkdir -p $(HANDOFF)/start/$(1)
	openroad -python -no_splash -exit scripts/handoff_lef.py --def $(START)/$(2)/results/asap7/rcfl_top/base/6_final.def \
	  $(addprefix --lef ,$(HANDOFF_LEFS) $(3)) --out $(HANDOFF)/start/$(1)/rcfl_top.lef > $(HANDOFF)/start/$(1)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/start/$(1)/lef.log; exit 1; }
	$(HANDOFF_LEF_FRAME) $(HANDOFF)/start/$(1)/rcfl_top.lef > $(HANDOFF)/start/$(1)/rcfl_top.frame.lef
	$(HANDOFF_LEF_FRAME) $(HANDOFF)/$(1)/rcfl_top/rcfl_top.lef > $(HANDOFF)/$(1)/logs/rcfl_top.frame.lef
	@grep -q "^  PIN " $(HANDOFF)/start/$(1)/rcfl_top.frame.lef || { echo "no pin in release 1.1's LEF"; exit 1; }
	diff -q $(HANDOFF)/start/$(1)/rcfl_top.frame.lef $(HANDOFF)/$(1)/logs/rcfl_top.frame.lef
	@echo "pass  hand-off LEF of the $(1) top has release 1.1's outline and pins"
endef

.PHONY: check-handoff-lef check-handoff-lef-final
check-handoff-lef:
	$(call check_handoff_lef,base,$(cbank_RESULTS) $(flist_RESULTS) $(top_RELEASE),$(top_PARTITION_LEFS))
	$(call check_handoff_lef_start,base,flow_top,$(top_PARTITION_LEFS))

check-handoff-lef-final:
	$(call check_handoff_lef,final,$(cbank_final_RESULTS) $(flist_final_RESULTS) $(top_final_RELEASE),\
	  $(addsuffix .lef,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS)))
	$(call check_handoff_lef_start,final,flow_top_final,$(addsuffix .lef,$(top_final_CBANK_VIEWS) $(top_final_FLIST_VIEWS)))

# Each level is timed from its hand-off folder alone in a plain timer session,
# and the worst slack of every port group in the functional mode at SS and FF
# must come within HANDOFF_TOLERANCE_PS of sign-off's. The hand-off SPEF is
# sign-off's own extraction, so the two sessions read the same netlist,
# parasitics and partition views, and differ only where the constraints that
# the hand-off writes differ from those that sign-off read; they agreed to
# 0.0 ps in every group. The layout's own extraction, shipped before release
# 1.3, read up to 21.6 ps more setup than sign-off's on the final top's set_id
# inputs, and this check failed on it at a tolerance of 20 ps.
HANDOFF_TOLERANCE_PS ?= 1
HANDOFF_MACROS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib

# $(1) revision, $(2) level, $(3) sign-off name, $(4) partitions
define check_handoff_sdc
	python3 scripts/check_handoff_sdc.py --level $(2) --handoff $(HANDOFF)/$(1) --signoff $(HANDOFF_SIGNOFF)/$(3) \
	  $(addprefix --partition ,$(4)) --cells $(HANDOFF_PLATFORM)/lib/NLDM $(addprefix --macro ,$(HANDOFF_MACROS)) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --work $(HANDOFF)/$(1)/logs/timing
endef

.PHONY: check-handoff-sdc check-handoff-sdc-final
check-handoff-sdc:
	$(call check_handoff_sdc,base,rcfl_cbank,rcfl_cbank)
	$(call check_handoff_sdc,base,rcfl_flist,rcfl_flist)
	$(call check_handoff_sdc,base,rcfl_top,rcfl_top,rcfl_cbank rcfl_flist)

check-handoff-sdc-final:
	$(call check_handoff_sdc,final,rcfl_cbank,rcfl_cbank_final)
	$(call check_handoff_sdc,final,rcfl_flist,rcfl_flist_final)
	$(call check_handoff_sdc,final,rcfl_top,rcfl_top_final,rcfl_cbank rcfl_flist)

# ------------------------------------------------------------------------------
# Layout pictures for the documents
# ------------------------------------------------------------------------------

# Each level's picture, 480 pixels wide with a 64-colour palette
.PHONY: images
images: picture-cbank picture-flist picture-top
	$(foreach level,cbank flist top,convert $(BUILD)/flow_$(level)/picture.png -resize 480x -colors 64 \
	  PNG8:doc/images/rcfl_$(level).png &&) true

# ------------------------------------------------------------------------------
# Power by group, and power without traffic
# ------------------------------------------------------------------------------

POWER_DIR   = $(BUILD)/power
IDLE_DIR    = $(BUILD)/idle
POWER_CASES = tests/cases/power_breakdown
POWER_PARTS = rcfl_cbank rcfl_flist

# $(1) run folder, $(2) configuration, $(3) table name, $(4) folder of the
# partition runs, $(5) suffix of their names
define power_breakdown
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --run $(1) --config $(2) \
	  $(if $(4),$(foreach part,$(POWER_PARTS),--partition $(part)=$(4)/$(part)$(5))) \
	  --out $(POWER_DIR)/$(3).txt --json $(POWER_DIR)/$(3).json > /dev/null
endef

# The tables of the last sign-off runs of every level, in build/power/
.PHONY: power-breakdown
power-breakdown:
	$(call power_breakdown,$(BUILD)/signoff/rcfl_cbank,signoff/rcfl_cbank.toml,rcfl_cbank)
	$(call power_breakdown,$(BUILD)/signoff/rcfl_flist,signoff/rcfl_flist.toml,rcfl_flist)
	$(call power_breakdown,$(BUILD)/signoff/rcfl_cbank_final,signoff/rcfl_cbank_final.toml,rcfl_cbank_final)
	$(call power_breakdown,$(BUILD)/signoff/rcfl_flist_final,signoff/rcfl_flist_final.toml,rcfl_flist_final)
	$(call power_breakdown,$(BUILD)/signoff/rcfl_top,signoff/rcfl_top.toml,rcfl_top,$(BUILD)/signoff)
	$(call power_breakdown,$(BUILD)/signoff/rcfl_top_final,signoff/rcfl_top_final.toml,rcfl_top_final,$(BUILD)/signoff,_final)

# Power in the registers run between the ports' opening and its first
# request, on the layouts in build/. The partitions' runs come first, since
# each top counts its partitions with the power of these runs. Every run
# takes the memory of a sign-off run, so they run one at a time.
IDLE_TEST = registers

# $(1) revision, $(2) bench sources
define idle_window
	@mkdir -p $(IDLE_DIR)
	$(call SIMULATE_BENCH,rcfl_tb,,$(2) scripts/idle_window.sv) +test=$(IDLE_TEST) +period_ns=1.176 \
	  > $(IDLE_DIR)/window_$(1).log 2>&1 || { tail -20 $(IDLE_DIR)/window_$(1).log; exit 1; }
	@grep "^IDLE_WINDOW" $(IDLE_DIR)/window_$(1).log
endef

# $(1) configuration, $(2) revision, $(3) jobs, $(4) partition reports
define idle_run
	python3 scripts/idle_power_config.py --config signoff/$(1).toml --out $(IDLE_DIR)/config/$(1).toml \
	  --test $(IDLE_TEST) --window $(IDLE_DIR)/window_$(2).log $(4)
	signoff run $(IDLE_DIR)/config/$(1).toml --only power -j $(3) --out $(IDLE_DIR)/$(1)
endef

define idle_sources
$(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1])); print(" ".join(bench["files"] + bench["bench"]["files"]))' $(1))
endef

.PHONY: power-idle
power-idle: final-tree
	$(call idle_window,base,$(XCHECK_MODELS) $(call idle_sources,designs/rcfl_top.json))
	$(call idle_window,final,$(XCHECK_FINAL_MODELS) $(call idle_sources,designs/rcfl_top_final.json))
	$(call idle_run,rcfl_cbank,base,3)
	$(call idle_run,rcfl_flist,base,3)
	$(call idle_run,rcfl_cbank_final,final,3)
	$(call idle_run,rcfl_flist_final,final,3)
	$(call idle_run,rcfl_top,base,4,$(foreach part,$(POWER_PARTS),--report $(part)=$(IDLE_DIR)/$(part)/report.json))
	$(call idle_run,rcfl_top_final,final,4,$(foreach part,$(POWER_PARTS),--report $(part)=$(IDLE_DIR)/$(part)_final/report.json))
	$(call power_breakdown,$(IDLE_DIR)/rcfl_cbank,$(IDLE_DIR)/config/rcfl_cbank.toml,idle_rcfl_cbank)
	$(call power_breakdown,$(IDLE_DIR)/rcfl_flist,$(IDLE_DIR)/config/rcfl_flist.toml,idle_rcfl_flist)
	$(call power_breakdown,$(IDLE_DIR)/rcfl_cbank_final,$(IDLE_DIR)/config/rcfl_cbank_final.toml,idle_rcfl_cbank_final)
	$(call power_breakdown,$(IDLE_DIR)/rcfl_flist_final,$(IDLE_DIR)/config/rcfl_flist_final.toml,idle_rcfl_flist_final)
	$(call power_breakdown,$(IDLE_DIR)/rcfl_top,$(IDLE_DIR)/config/rcfl_top.toml,idle_rcfl_top,$(IDLE_DIR))
	$(call power_breakdown,$(IDLE_DIR)/rcfl_top_final,$(IDLE_DIR)/config/rcfl_top_final.toml,idle_rcfl_top_final,$(IDLE_DIR),_final)

# The breakdown passes on a hand-made run whose groups add up, and must fail
# on one whose power_mw differs by 5% and on one with a cut line.
.PHONY: check-power-breakdown
check-power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --run $(POWER_CASES)/match --config $(POWER_CASES)/config.toml > /dev/null
	@for case in mismatch truncated; do \
	  if python3 scripts/power_breakdown.py --run $(POWER_CASES)/$$case --config $(POWER_CASES)/config.toml \
	       > $(POWER_DIR)/case_$$case.txt 2>&1; then \
	    echo "FAIL  the power breakdown passed the $$case case"; exit 1; fi; \
	  grep -q "^FAILED: " $(POWER_DIR)/case_$$case.txt || { cat $(POWER_DIR)/case_$$case.txt; exit 1; }; \
	  echo "pass  the $$case case fails: $$(grep -m1 -E '^FAIL ' $(POWER_DIR)/case_$$case.txt || grep -m1 '^FAILED' $(POWER_DIR)/case_$$case.txt)"; \
	done
