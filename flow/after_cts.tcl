# ==============================================================================
# after_cts.tcl: macros onto the tree, repair against the built tree
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

# A macro's clock pin loads 25 fF, as much as a whole leaf of flops, so each
# macro gets a buffer of its own beside the nearest leaf buffer, on the same
# net. Leaves are those that clock scan flops from a buffer with no clock gate
# above it, so that a macro never hangs on a gated branch.
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
        dict set leaves $net $driver
      }
    }
  }
}
if {![dict size $leaves]} {
  utl::error FLW 962 "the clock tree has no ungated leaf buffer"
}

set pins_of {}
foreach iterm $::macro_clock_pins {
  dict lappend pins_of [$iterm getInst] $iterm
}

set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index  0
dict for {macro iterms} $pins_of {
  set box [[lindex $iterms 0] getBBox]
  set best NULL
  set distance inf
  dict for {net driver} $leaves {
    set place [$driver getBBox]
    set here [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$here < $distance} {
      set best $driver
      set distance $here
    }
  }

  set macro_buffer [odb::dbInst_create $block $buffer clkbuf_macro_$index]
  set macro_net    [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$macro_buffer findITerm A] connect [[$best findITerm A] getNet]
  [$macro_buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }

  # Placed on the pin side of the macro, clear of its 2 um keep-out
  set outline [$macro getBBox]
  set clear   [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - $clear - [$buffer getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clear}]
  }
  $macro_buffer setOrient R0
  $macro_buffer setLocation $x [$box yMin]
  $macro_buffer setPlacementStatus PLACED
  utl::info FLW 963 [format "%s clocked by %s beside %s, %.1f um away" [$macro getName] \
    [$macro_buffer getName] [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# ------------------------------------------------------------------------------
# Timing repair against the built tree
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_views 4_cts
report_slack 4_cts
