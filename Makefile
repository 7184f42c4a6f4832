# ==============================================================================
# Makefile: build, checks and sign-off of Abaya-RCFL
# ==============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include murphi/model.mk
-include flow/top.mk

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
