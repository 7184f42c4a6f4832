# ==============================================================================
# after_cts.tcl: macros onto the tree, repair against the built tree
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Buffers behind clock gates
# ------------------------------------------------------------------------------

# The root cell named for the tree also roots every tree behind a clock gate.
# A level that names a large root gives the smaller cell of CTS_GATED_ROOT_BUF
# to each such buffer that drives one entry's registers alone, 16 at most.
# Larger gated trees keep the root that the tree was balanced with.
proc drives_one_entry {buffer} {
  set loads 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads <= 16}]
}

if {[info exists ::env(CTS_GATED_ROOT_BUF)] && $::env(CTS_GATED_ROOT_BUF) ne ""} {
  set gated_master [[ord::get_db] findMaster $::env(CTS_GATED_ROOT_BUF)]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    foreach iterm [$gated_net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$load getMaster] getName]]
          && [[$load getMaster] getName] ne $::env(CTS_GATED_ROOT_BUF) && [drives_one_entry $load]} {
        $load swapMaster $gated_master
        incr resized
      }
    }
  }
  utl::info FLW 964 "$resized buffers behind clock gates resized to $::env(CTS_GATED_ROOT_BUF)"
}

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
