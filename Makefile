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

LEVELS = rcfl_top rcfl_cbank rcfl_flist

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

.PHONY: help ci function
help:
	@echo "make ci          landing checks (what CI runs)"
	@echo "make function    lock, design, bench and mutants at every level"
	@echo "make model       Murphi models of the ordering rules"
	@echo "make synth place abstract   partition flow through placement"
	@echo "make xcheck      four-state check of the control outputs on the RTL"
	@echo "make xcheck-netlist   the same on the routed netlists"
	@echo "make check-pins  routed pins of both revisions against the pin files"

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

# The simulator exits non-zero on any error, and the log must hold the pass line.
define xcheck_run
	@mkdir -p $(1)
	timeout 600 $(call SIMULATE_BENCH,rcfl_xcheck,$(2),$(3) $(XCHECK_BENCH)) > $(1)/simulation.log 2>&1 \
	  || { tail -30 $(1)/simulation.log; echo "xcheck failed: see $(1)/simulation.log"; exit 1; }
	@grep -q "^XCHECK PASS" $(1)/simulation.log || { tail -30 $(1)/simulation.log; echo "xcheck: no pass line"; exit 1; }
	@grep -E "^(FIGURE|traffic|checked|outputs|XCHECK)" $(1)/simulation.log
endef

.PHONY: xcheck
xcheck:
	$(call xcheck_run,$(XCHECK_DIR),,$(XCHECK_MODELS) $(XCHECK_RTL))

# The same bench on the routed top and partition netlists, with the kit's
# cell models. The netlists are only checked for, never built from here.
XCHECK_NETLISTS = $(top_RESULTS)/6_final.v $(cbank_RESULTS)/6_final.v $(flist_RESULTS)/6_final.v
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
PIN_LAYOUTS = $(foreach level,cbank flist top,\
                rcfl_$(level)=pins/rcfl_$(level).pins,$($(level)_RESULTS)/6_final.def \
                rcfl_$(level)_final=pins/rcfl_$(level).pins,$($(level)_final_RESULTS)/6_final.def)

check-pins:
	python3 scripts/pin_file.py check $(PIN_LAYOUTS)

# ------------------------------------------------------------------------------
# Whole sign-off of each level
# ------------------------------------------------------------------------------

# Each run empties its own folder, which the top's IR-drop sum reads. The own
# checks follow the sign-off runs, since the IR-drop sum reads their reports.
# A release run records its figures in runs/signoff.csv with
# SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-runs own-checks signoff-rcfl_cbank signoff-rcfl_flist signoff-rcfl_top
signoff: own-checks

signoff-runs: $(addprefix signoff-,$(LEVELS)) $(addsuffix _final,$(addprefix signoff-,$(LEVELS)))

own-checks: signoff-runs
	$(MAKE) --no-print-directory checks-cbank checks-flist checks-top check-floorplan-top hold-buffers-top xcheck-netlist \
	  check-pins
	$(MAKE) --no-print-directory checks-final

signoff-rcfl_cbank: gds-cbank
	signoff run signoff/rcfl_cbank.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_cbank

signoff-rcfl_flist: gds-flist
	signoff run signoff/rcfl_flist.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_flist

signoff-rcfl_top: gds-top abstract-cbank abstract-flist
	signoff run signoff/rcfl_top.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_top

# The final revision, laid out in the base revision's frame
.PHONY: signoff-rcfl_cbank_final signoff-rcfl_flist_final signoff-rcfl_top_final
signoff-rcfl_cbank_final: gds-cbank-final final-tree
	signoff run signoff/rcfl_cbank_final.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_cbank_final

signoff-rcfl_flist_final: gds-flist-final final-tree
	signoff run signoff/rcfl_flist_final.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_flist_final

signoff-rcfl_top_final: gds-top-final abstract-cbank-final abstract-flist-final final-tree
	signoff run signoff/rcfl_top_final.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcfl_top_final

# ------------------------------------------------------------------------------
# Hand-off views for chip integration
# ------------------------------------------------------------------------------

# GDS, LEF, timing views, netlist, parasitics and constraints of each level.
# The mode constraints place port budgets at the clock tree's mean arrival
# through sign-off's SDC helper; the routed database's own SDC holds the
# values resolved.
HANDOFF = $(BUILD)/handoff

define handoff_level
	@mkdir -p $(HANDOFF)/$(3)/$(2)
	cp $(1)/6_final.gds $(HANDOFF)/$(3)/$(2)/$(2).gds
	cp $(1)/6_final.v $(HANDOFF)/$(3)/$(2)/$(2).v
	cp $(1)/6_final.spef $(HANDOFF)/$(3)/$(2)/$(2).spef
	cp $(1)/$(2).lef $(HANDOFF)/$(3)/$(2)/$(2).lef
	cp $(foreach corner,slow fast typical,$(1)/$(2)_$(corner).lib) $(HANDOFF)/$(3)/$(2)/
	cp $(1)/6_final.sdc $(HANDOFF)/$(3)/$(2)/$(2).sdc
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(HANDOFF)/$(3)/$(2)/
endef

.PHONY: handoff
handoff: gds-cbank abstract-cbank gds-flist abstract-flist gds-top abstract-top
	$(call handoff_level,$(cbank_RESULTS),rcfl_cbank,base)
	$(call handoff_level,$(flist_RESULTS),rcfl_flist,base)
	$(call handoff_level,$(top_RESULTS),rcfl_top,base)

# The final revision's views, beside the base revision's
.PHONY: handoff-final
handoff-final: gds-cbank-final abstract-cbank-final gds-flist-final abstract-flist-final gds-top-final abstract-top-final
	$(call handoff_level,$(cbank_final_RESULTS),rcfl_cbank,final)
	$(call handoff_level,$(flist_final_RESULTS),rcfl_flist,final)
	$(call handoff_level,$(top_final_RESULTS),rcfl_top,final)

# ------------------------------------------------------------------------------
# Layout pictures for the documents
# ------------------------------------------------------------------------------

# Each level's picture, 480 pixels wide with a 64-colour palette
.PHONY: images
images: picture-cbank picture-flist picture-top
	$(foreach level,cbank flist top,convert $(BUILD)/flow_$(level)/picture.png -resize 480x -colors 64 \
	  PNG8:doc/images/rcfl_$(level).png &&) true
