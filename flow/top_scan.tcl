# ==============================================================================
# top_scan.tcl: top-level chains through the partitions
# ==============================================================================

source $::env(RCFL_FLOW)/top_util.tcl

set block [ord::get_db_block]

# Port or cell at the head of a clock net, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return undriven
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffer at a scan port, placed just inside the core at the pin
proc port_buffer {master name pin_box} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [centre $pin_box] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net that has lost its last load goes, with the tie cell or buffer that
# drove it, back to where something else still reads the signal.
proc release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set input NULL
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  release $input
}

# The RTL ties a partition's scan input low, or wires it to a port or to
# another partition; the stitch takes it over.
proc free_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  release $net
}

# A scan output's own net, apart from any port that it drove in the RTL
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    $iterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage never ends a chain, so that the scan output
# carries no unsettled value. It moves one place towards the chain's head.
proc settled_end {order} {
  set end [llength $order]
  while {$end > 0 && [regexp {sync[^.]*\.meta\M} [[lindex $order [expr {$end - 1}]] getName]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 975 "a chain holds only synchronizer first stages"
  }
  if {$end < [llength $order]} {
    set order [concat [lrange $order 0 [expr {$end - 2}]] [lrange $order $end end] [lindex $order [expr {$end - 1}]]]
  }
  return $order
}

# Chain from its scan input through the given partitions' chains and flops
# to its scan output, recorded in order
proc stitch {chain order partitions core_chains record} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  set in_bterm  [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [port_buffer $buffer scan_in_buffer_$chain [$in_bterm getBBox]]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set link [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $link

  # Setup repair removed some of these buffers once scan paths were repaired
  # to a margin, and sign-off wants a buffer at every port that switches.
  $in_buffer setDoNotTouch 1

  set position 0
  if {$chain < $core_chains} {
    foreach inst $partitions {
      set in_pin [$inst findITerm "scan_in\[$chain\]"]
      free_input $in_pin
      $in_pin connect $link
      set link [output_net [$inst findITerm "scan_out\[$chain\]"] scan_chain_${chain}_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]]
      puts $record "$chain\t$position\t[$inst getName]\t$chain"
      incr position
    }
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set link [output_net [$inst findITerm QN] scan_chain_${chain}_${position}]
    puts $record "$chain\t$position\t[$inst getName]\t-"
    incr position
  }

  # Scan output through a port buffer, in place of what the RTL drove it with
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net   [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      release $input
    } else {
      $iterm disconnect
    }
  }
  set out_buffer [port_buffer $buffer scan_out_buffer_$chain [$out_bterm getBBox]]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# Flops behind one clock gate are walked together, at the gate's mean x, so
# that a shift step stays on the gate's own branch of the tree. Steps between
# the branches of two gates had the tree's full skew and took most of the
# shift paths' hold buffers.
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set core_flops {}
set register_flops {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre [$inst getBBox]] x y
  set net [[$inst findITerm CLK] getNet]
  set source [clock_source $net]
  switch -- $source {
    clk     { lappend core_flops [list $x $y $inst [clock_gate $net]] }
    reg_clk { lappend register_flops [list $x $y $inst] }
    default { utl::error FLW 971 "[$inst getName] is clocked from $source" }
  }
}
foreach entry $core_flops {
  lassign $entry x y inst gate
  if {$gate ne ""} {
    dict lappend gated $gate $x
  }
}
set gate_x {}
dict for {gate xs} $gated {
  dict set gate_x $gate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

set lists [insts_of rcfl_flist]
set banks [insts_of rcfl_cbank]
set partitions [concat $lists $banks]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set core_chains [expr {$chains - 1}]
foreach inst $partitions {
  set bits [llength [lsearch -all -glob [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {scan_in\[*\]}]]
  if {$bits != $core_chains} {
    utl::error FLW 972 "[$inst getName] has $bits scan inputs, the top $core_chains core chains"
  }
}

# ------------------------------------------------------------------------------
# Core chains
# ------------------------------------------------------------------------------

# Chain i enters on the west edge, runs through chain i of the free-list
# partition from west to east, then through chain i of each count bank from
# west to east, and ends in a band of the top's own flops walked from east to
# west back to its scan output. The bands split the core flops by height into
# equal counts, and go to the chains in the order of their scan outputs, bottom
# to top.
set outputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  lappend outputs [list [lindex [centre [$bterm getBBox]] 1] $chain]
}
set band_of {}
set rank 0
foreach entry [lsort -integer -index 0 $outputs] {
  dict set band_of [lindex $entry 1] $rank
  incr rank
}

set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set record [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tsegment"

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band  [dict get $band_of $chain]
  set first [expr {$band * $count / $core_chains}]
  set last  [expr {($band + 1) * $count / $core_chains - 1}]
  set walk {}
  foreach entry [lrange $core_flops $first $last] {
    lassign $entry x y inst gate
    lappend walk [list [expr {$gate eq "" ? $x : [dict get $gate_x $gate]}] $gate $x $inst]
  }
  set walk [lsort -integer -decreasing -index 2 $walk]
  set walk [lsort -index 1 $walk]
  set walk [lsort -real -decreasing -index 0 $walk]
  set order [lmap entry $walk {lindex $entry 3}]
  stitch $chain [settled_end $order] $partitions $core_chains $record
  utl::info FLW 973 "scan chain $chain: [llength $partitions] partition chains and [llength $order] top flops"
}

# ------------------------------------------------------------------------------
# Register-clock chain
# ------------------------------------------------------------------------------

# The register front end sits in the west strip, so its flops are walked from
# south to north.
set order [lmap entry [lsort -integer -index 1 $register_flops] {lindex $entry 2}]
stitch $core_chains [settled_end $order] {} $core_chains $record
utl::info FLW 974 "scan chain $core_chains: [llength $order] register-clock flops"
close $record

# Port buffers onto the supply nets
global_connect
