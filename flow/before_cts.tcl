# ==============================================================================
# before_cts.tcl: clock wire values, macro clock pins off the tree
# ==============================================================================

# Clock nets route on M5 and M6, so the tree is built for M5's resistance
# rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before the
# flops, which costs hold buffers at every macro input. Their clock pins leave
# the clock nets here and join the register tree once it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && $net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
}

set ::macro_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets"
