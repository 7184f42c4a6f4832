# ==============================================================================
# scan_swap.tcl: plain flops become mux-scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "scan_en drives no net"
}

# The platform has no scan twin for DFFHQx4, which synthesis does not use.
# Until the chains are stitched, each scan input reads its own flop's output
# (or its data, where nothing reads the output), which adds no cells and no
# long nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 932 "no scan twin for [$master getName]"
  }

  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
    [$scan findITerm SI] connect $output
  } else {
    [$scan findITerm SI] connect $data
  }
  incr swapped
}

utl::info FLW 933 "$swapped flops swapped for scan flops"
