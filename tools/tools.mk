# ==============================================================================
# tools.mk: the tools behind synthesis, layout and equivalence
# ==============================================================================

RCFL_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

# $(call SYNTHESIZE,top,sdc,out_dir,threads,sources)
SYNTHESIZE = gatesyn $(RCFL_TOOLS)/synth.tcl $(1) $(2) $(3) $(4) $(5)

# ------------------------------------------------------------------------------
# Place and route (laypnr under the stock flow)
# ------------------------------------------------------------------------------

PNR_EXE = /usr/local/bin/laypnr

# The tree builder spends skew on setup unless it is bounded (ps).
PNR_CTS_OPTIONS = -max_skew 30

# At 30 ps the final top's tree came out with 53 ps of skew of its own and
# 50.5 ps over the top's registers at SS. At 15 ps it gave 18 and 24.1 ps.
PNR_CTS_OPTIONS_top_final = -max_skew 15

# ------------------------------------------------------------------------------
# Simulation (poppy), four-state, without cell delays
# ------------------------------------------------------------------------------

SIMULATE = poppy sim -nospecify --timescale 1ns/1ps

# $(call SIMULATE_BENCH,top,defines,files)
SIMULATE_BENCH = $(SIMULATE) $(addprefix -D ,$(2)) $(3) --top $(1)

# ------------------------------------------------------------------------------
# Equivalence (eqcheck) of a layout netlist against the RTL
# ------------------------------------------------------------------------------

EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Scan enable is held off, so that the scan muxes pass functional data. The
# reference holds x where a FIFO read can pass its last entry, so an x of the
# RTL lets any value pass. The partition registers its reset at the pin, so
# three clocks of reset bring both designs to their reset state.
EQUIVALENCE_SETTINGS = \
  mode: replace| \
  reset: {rst: 1}| \
  reset_cycles: 3| \
  golden_x: dont_care| \
  coarse_cells: true| \
  clock: [clk]| \
  constants: {scan_en: 0}| \
  hints: [in/stages]| \
  threads: $(FLOW_THREADS)| \
  budget_wall_s: 1800| \
  report_json: report.json| \
  log_file: eqcheck.log

EQUIVALENCE_JOB = $(EQUIVALENCE_SETTINGS) $(EQUIVALENCE_LIBS)

comma := ,
empty :=
space := $(empty) $(empty)

# The stitched chains drive the scan outputs, which the RTL ties low, so they
# are taken off both designs.
EQUIVALENCE_REMOVED_PORTS = scan_out

# $(1) short name, $(2) level, $(3) macro, $(4) netlist, $(5) sources, $(6) stamp.
# eqcheck refuses links and inputs in its own folder: it runs in the real
# folder, with its inputs one folder below.
define equivalence_rules
$(1)_EQUIVALENCE = $$(BUILD)/flow_$(1)/equivalence
$(1)_EQUIVALENCE_LIBS = $$(EQUIVALENCE_LIBS) $$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(3).lib

$$($(1)_EQUIVALENCE)/pass: $(6)
	rm -rf $$($(1)_EQUIVALENCE) && mkdir -p $$($(1)_EQUIVALENCE)/in
	gatesyn ref --top $(2) $$(addprefix --lib ,$$($(1)_EQUIVALENCE_LIBS)) \
	  $$(addprefix --remove-port ,$$(EQUIVALENCE_REMOVED_PORTS)) \
	  -o $$($(1)_EQUIVALENCE)/in/ref.v --findings $$($(1)_EQUIVALENCE)/in/ref.findings $(5) \
	  > $$($(1)_EQUIVALENCE)/ref.log 2>&1 || { tail $$($(1)_EQUIVALENCE)/ref.log; exit 1; }
	perl -0pe '$$(foreach port,$$(EQUIVALENCE_REMOVED_PORTS),s/\s*,\s*$$(port)(?=\s*[,\x29])//; s/^(\s*)output(\s*\[\d+:\d+\])?\s*$$(port);/$$$$1wire$$$$2 $$(port);/m;)' \
	  $(4) > $$($(1)_EQUIVALENCE)/in/net.v
	cp -r $$(BUILD)/flow_$(1)/synth/stages $$($(1)_EQUIVALENCE)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(strip $$($(1)_EQUIVALENCE_LIBS)))]"; \
	  echo '$$(EQUIVALENCE_SETTINGS)' | tr '|' '\n' | sed 's/^ *//'; } > $$($(1)_EQUIVALENCE)/job.yaml
	cd $$($(1)_EQUIVALENCE) && cd -P . && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]* (exit [0-9])" $$($(1)_EQUIVALENCE)/run.log
	touch $$@

.PHONY: equivalence-$(1)
equivalence-$(1): $$($(1)_EQUIVALENCE)/pass
endef

# ------------------------------------------------------------------------------
# Equivalence (eqcheck) of an ECO's layout netlist against the new synthesis
# ------------------------------------------------------------------------------

# The new registers are spare flops under their own names, so registers are
# matched by behaviour. Scan is held off, and the chains' outputs are taken off
# both netlists.
ECO_EQUIVALENCE_SETTINGS = \
  mode: settled| \
  clock: [clk, reg_clk]| \
  control_rule: off| \
  constants: {scan_en: 0, scan_mode: 0}| \
  threads: $(FLOW_THREADS)| \
  budget_wall_s: 1800| \
  report_json: report.json| \
  log_file: eqcheck.log

ECO_EQUIVALENCE_PORTS = perl -0pe '$(foreach port,$(EQUIVALENCE_REMOVED_PORTS),s/\s*,\s*$(port)(?=\s*[,\x29])//; s/^(\s*)output(\s*\[\d+:\d+\])?\s*$(port);/$$1wire$$2 $(port);/m;)'

# $(1) short name, $(2) netlist of the new synthesis, $(3) layout netlist,
# $(4) RTL sources, which give the partitions' pins. eqcheck runs in the real
# folder, with its inputs one folder below.
define eco_equivalence_rules
$(1)_ECO_EQUIVALENCE = $$(BUILD)/eco_$(1)/equivalence

$$($(1)_ECO_EQUIVALENCE)/pass: $(2) $(3)
	rm -rf $$($(1)_ECO_EQUIVALENCE) && mkdir -p $$($(1)_ECO_EQUIVALENCE)/in
	gatesyn ref --top rcfl_top $$(addprefix --lib ,$$(EQUIVALENCE_LIBS)) --blackbox rcfl_cbank --blackbox rcfl_flist \
	  -o $$($(1)_ECO_EQUIVALENCE)/in/ref.v $(4) > $$($(1)_ECO_EQUIVALENCE)/ref.log 2>&1 \
	  || { tail $$($(1)_ECO_EQUIVALENCE)/ref.log; exit 1; }
	$$(ECO_EQUIVALENCE_PORTS) $(2) > $$($(1)_ECO_EQUIVALENCE)/in/golden.v
	$$(ECO_EQUIVALENCE_PORTS) $(3) > $$($(1)_ECO_EQUIVALENCE)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: rcfl_top"; \
	  echo "verilog_design2_top: rcfl_top"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(strip $$(EQUIVALENCE_LIBS)))]"; \
	  echo '$$(ECO_EQUIVALENCE_SETTINGS)' | tr '|' '\n' | sed 's/^ *//'; } > $$($(1)_ECO_EQUIVALENCE)/job.yaml
	cd $$($(1)_ECO_EQUIVALENCE) && cd -P . && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]* (exit [0-9])" $$($(1)_ECO_EQUIVALENCE)/run.log
	touch $$@

.PHONY: eco-equivalence-$(1)
eco-equivalence-$(1): $$($(1)_ECO_EQUIVALENCE)/pass
endef
