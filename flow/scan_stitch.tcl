# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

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

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Scan flops and their clock domain
# ------------------------------------------------------------------------------

set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre [$inst getBBox]] x y
  lappend flops [list $x $y $inst]
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [$inst getName]
}
if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ne "clk"} {
  dict for {source names} $domains {
    puts "clock source $source: [llength $names] scan flops, such as [lindex $names 0]"
  }
  utl::error FLW 951 "scan flops are not all clocked from the clk port"
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# The flops are cut into horizontal bands of equal count, one band a chain,
# and each band runs west to east, from the scan inputs on the west edge to
# the scan outputs on the east edge. Chains take the bands in the order of
# their scan input pins, bottom to top.
set inputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend inputs [list [lindex [centre [$bterm getBBox]] 1] $chain]
}
set band_of {}
set rank 0
foreach entry [lsort -integer -index 0 $inputs] {
  dict set band_of [lindex $entry 1] $rank
  incr rank
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set record [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tflop"

for {set chain 0} {$chain < $chains} {incr chain} {
  set band  [dict get $band_of $chain]
  set first [expr {$band * $count / $chains}]
  set last  [expr {($band + 1) * $count / $chains - 1}]
  set order [lmap entry [lsort -integer -index 0 [lrange $flops $first $last]] {lindex $entry 2}]

  # A synchronizer's first stage never ends a chain, so that the scan output
  # carries no unsettled value.
  set end [llength $order]
  while {$end > 0 && [regexp {sync[^.]*\.meta\M} [[lindex $order [expr {$end - 1}]] getName]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 952 "chain $chain holds only synchronizer first stages"
  }
  if {$end < [llength $order]} {
    set order [concat [lrange $order 0 [expr {$end - 2}]] [lrange $order $end end] [lindex $order [expr {$end - 1}]]]
  }

  # Scan input through a port buffer
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [port_buffer $buffer scan_in_buffer_$chain [$in_bterm getBBox]]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set link [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $link

  # Flop to flop
  set position 0
  foreach inst $order {
    reconnect [$inst findITerm SI] $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_chain_${chain}_${position}]
      [$inst findITerm QN] connect $link
    }
    puts $record "$chain\t$position\t[$inst getName]"
    incr position
  }

  # Scan output through a port buffer, in place of the RTL's tie cell
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net   [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set out_buffer [port_buffer $buffer scan_out_buffer_$chain [$out_bterm getBBox]]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  utl::info FLW 953 "scan chain $chain: $position flops"
}
close $record
