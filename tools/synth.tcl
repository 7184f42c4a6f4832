# ==============================================================================
# synth.tcl: gatesyn synthesis of one level
# ==============================================================================

lassign $argv top sdc out threads
set sources [lrange $argv 4 end]

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries: slow corner, RVT first, macros last
# ------------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Scan flops replace the plain ones in layout, and DFFHQx4 has no scan twin.
# Flops stay RVT, so the faster flavours are left to logic.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep their names and polarity so that layout and the RTL pair up.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_memories               > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
