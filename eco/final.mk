# ==============================================================================
# final.mk: final revision built from the base tree and eco/ patches
# ==============================================================================

FINAL         = $(BUILD)/final
FINAL_DIRS    = rtl tb models designs murphi
FINAL_PATCHES = $(sort $(wildcard eco/*.patch))
FINAL_STAMP   = $(BUILD)/stamps/final_tree.sha
FINAL_APPLIED = $(FINAL)/patches.applied
FINAL_LEVELS  = rcfl_top rcfl_cbank rcfl_flist

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# The copy is remade whole whenever the base tree or a patch changes. It is a
# git repository of its own, so that git apply takes the patch paths from its
# root and not from this checkout.
$(FINAL_STAMP): $(sort $(shell find $(FINAL_DIRS) -type f)) $(FINAL_PATCHES) eco/final.mk FORCE
	$(call content_stamp,$(FINAL_PATCHES))

$(FINAL_APPLIED): $(FINAL_STAMP)
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	cp -r $(FINAL_DIRS) $(FINAL)/
	cd $(FINAL) && git init -q
	@for patch in $(abspath $(FINAL_PATCHES)); do \
	  echo "apply $$patch"; \
	  ( cd $(FINAL) && git apply $$patch ) \
	    || { echo "final-tree: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(notdir $(FINAL_PATCHES)) > $@

.PHONY: final-tree
final-tree: $(FINAL_APPLIED)

# Files that the patches add or change, and the final RTL of each level
FINAL_PATCHED = $(if $(FINAL_PATCHES),$(patsubst b/%,%,$(shell sed -n 's/^+++ //p' $(FINAL_PATCHES))))

final_files = $(addprefix $(FINAL)/,$(sort $(wildcard $(1)/*.sv) $(filter $(1)/%.sv,$(FINAL_PATCHED))))

final_rtl_common = $(FINAL)/rtl/common/rcfl_pkg.sv $(filter-out %/rcfl_pkg.sv,$(call final_files,rtl/common))
final_cbank_RTL  = $(final_rtl_common) $(call final_files,rtl/cbank)
final_flist_RTL  = $(final_rtl_common) $(call final_files,rtl/flist)
final_top_RTL    = $(final_rtl_common) $(FINAL)/rtl/cbank/rcfl_cbank.sv $(FINAL)/rtl/flist/rcfl_flist.sv \
                   $(call final_files,rtl/top)

$(sort $(final_cbank_RTL) $(final_flist_RTL) $(final_top_RTL)): $(FINAL_APPLIED) ;

# ------------------------------------------------------------------------------
# Function checks of the final revision
# ------------------------------------------------------------------------------

.PHONY: function-final
function-final: $(addprefix function-final-,$(FINAL_LEVELS))

function-final-%: final-tree FORCE
	signoff run signoff/$*_final.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/$*_final.function

# Four-state check after reset, with the pool pins driven under their valids
XCHECK_FINAL_DIR    = $(BUILD)/xcheck_final
XCHECK_FINAL_BENCH  = $(FINAL)/tb/rcfl_xcheck.sv
XCHECK_FINAL_MODELS = $(addprefix $(FINAL)/,$(XCHECK_MODELS))
XCHECK_FINAL_RTL    = $(final_rtl_common) $(foreach level,cbank flist top,$(call final_files,rtl/$(level)))

.PHONY: xcheck-final
xcheck-final: final-tree
	$(call xcheck_run,$(XCHECK_FINAL_DIR),,$(XCHECK_FINAL_MODELS) $(XCHECK_FINAL_RTL),$(XCHECK_FINAL_BENCH))

# ------------------------------------------------------------------------------
# Synthesis of the final revision
# ------------------------------------------------------------------------------

# $(1) short name, $(2) level, $(3) sources, $(4) black boxes
define final_synth_rules

final_$(1)_DIR = $(BUILD)/flow_final_$(1)

$$(final_$(1)_DIR)/stamps/synth.sha: $(3) constraints/$(2).func.sdc tools/synth.tcl FORCE
	$$(call content_stamp,$$(call SYNTHESIZE,$(2),constraints/$(2).func.sdc,,threads,$(4) $(3)))

$$(final_$(1)_DIR)/synth/$(2).v: $$(final_$(1)_DIR)/stamps/synth.sha
	@mkdir -p $$(@D)
	$$(call SYNTHESIZE,$(2),constraints/$(2).func.sdc,$$(@D),$$(FLOW_THREADS),$(4) $(3)) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

.PHONY: synth-final-$(1)
synth-final-$(1): $$(final_$(1)_DIR)/synth/$(2).v

endef

$(eval $(call final_synth_rules,cbank,rcfl_cbank,$(final_cbank_RTL),))
$(eval $(call final_synth_rules,flist,rcfl_flist,$(final_flist_RTL),))
$(eval $(call final_synth_rules,top,rcfl_top,$(final_top_RTL),$(top_BOXES)))

.PHONY: synth-final
synth-final: synth-final-cbank synth-final-flist synth-final-top

# ------------------------------------------------------------------------------
# Editing the RTL patch
# ------------------------------------------------------------------------------

# The base tree as a git repository, committed, with every patch applied on
# top and left uncommitted. After the RTL is edited there, eco-rtl-patch
# writes the difference under rtl/ back to the RTL patch, eco-bench-patch
# that of the rest of tb/ to the bench patch, and eco-xcheck-patch that of
# the four-state bench to its own patch.
ECO_EDIT         = $(BUILD)/eco-edit
ECO_RTL_PATCH    = eco/10-pool-rtl.patch
ECO_BENCH_PATCH  = eco/20-pool-bench.patch
ECO_XCHECK_PATCH = eco/30-pool-xcheck.patch

.PHONY: eco-edit eco-rtl-patch eco-bench-patch eco-xcheck-patch
eco-edit:
	@test ! -e $(ECO_EDIT) || { echo "eco-edit: $(ECO_EDIT) exists, remove it first"; exit 1; }
	mkdir -p $(ECO_EDIT)
	cp -r $(FINAL_DIRS) $(ECO_EDIT)/
	cd $(ECO_EDIT) && git init -q && git add -A && git -c user.name=base -c user.email=base@localhost commit -qm base
	@for patch in $(abspath $(FINAL_PATCHES)); do \
	  ( cd $(ECO_EDIT) && git apply $$patch ) || { echo "eco-edit: $$patch does not apply"; exit 1; }; \
	done

eco-rtl-patch:
	cd $(ECO_EDIT) && git add --intent-to-add rtl && git diff --no-color --no-ext-diff -- rtl > $(abspath $(ECO_RTL_PATCH))

eco-bench-patch:
	cd $(ECO_EDIT) && git add --intent-to-add tb && git diff --no-color --no-ext-diff -- tb ':!tb/rcfl_xcheck.sv' > $(abspath $(ECO_BENCH_PATCH))

eco-xcheck-patch:
	cd $(ECO_EDIT) && git diff --no-color --no-ext-diff -- tb/rcfl_xcheck.sv > $(abspath $(ECO_XCHECK_PATCH))
