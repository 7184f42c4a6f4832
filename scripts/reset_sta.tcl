# ==============================================================================
# reset_sta.tcl: slacks of the paths from the reset synchronizers
# ==============================================================================

# Run as: openroad -no_splash -no_init -threads 1 -exit scripts/reset_sta.tcl,
# with RESET_STA_LIBERTY, RESET_STA_DB, RESET_STA_SPEF, RESET_STA_SDC and
# RESET_STA_OUT in the environment.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(RESET_STA_LIBERTY) {
  read_liberty $library
}
read_db $::env(RESET_STA_DB)
read_spef $::env(RESET_STA_SPEF)

# The constraints are those that sign-off wrote after reading the mode's own,
# in nanoseconds and femtofarads, while the kit's libraries count picoseconds.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(RESET_STA_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# ------------------------------------------------------------------------------
# Starts
# ------------------------------------------------------------------------------

# Every stage of both synchronizers, the core's reset flops after them, and
# the two reset pins
set stages {^(u_reg_frontend\.u_reset\.|u_reset_ctrl\.u_sync\.|u_reset_ctrl\.(early_|rst_|cbank_rst|flist_rst))}
set starts {}
foreach cell [all_registers -cells] {
  if {[regexp $stages [get_full_name $cell]]} {
    set nets {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend nets {*}[get_nets -quiet -of_objects $output]
    }
    lappend starts $cell $nets
  }
}
foreach port {reg_rst_n rst_n} {
  lappend starts [get_ports $port] [get_nets $port]
}

# ------------------------------------------------------------------------------
# Fanout endpoints
# ------------------------------------------------------------------------------

# Loads are followed through combinational cells to the first register,
# clock gate, macro, partition or output port, each of which is an endpoint.
# A clock gate's enable pin ends a path in a clock-gating check; the gate's
# output is a clock, so nothing behind it is followed.
set ::sequential {}
foreach cell [all_registers -cells] {
  dict set ::sequential [get_full_name $cell] 1
}
foreach cell [get_cells -quiet *] {
  if {[regexp {^(fakeram|fakeregfile|rcfl_|ICG)} [get_property $cell ref_name]]} {
    dict set ::sequential [get_full_name $cell] 1
  }
}

proc fanout_endpoints {nets} {
  set ends {}
  set seen {}
  set waiting $nets
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        dict set ends [get_full_name $port] 1
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set cell [get_cells -of_objects $load]
      if {[dict exists $::sequential [get_full_name $cell]]} {
        dict set ends $name 1
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend waiting {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return [dict keys $ends]
}

# ------------------------------------------------------------------------------
# Worst path to every endpoint of each start
# ------------------------------------------------------------------------------

set out [open $::env(RESET_STA_OUT) w]
foreach {start nets} $starts {
  set name [get_full_name $start]
  set ends [fanout_endpoints $nets]
  puts $out [join [list start $name [llength $ends]] "\t"]

  foreach side {max min} {
    set timed {}
    foreach path [find_timing_paths -from $start -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path pin]]
      set slack [format %.1f [expr {[$path slack] * 1e12}]]
      dict set timed $endpoint 1
      puts $out [join [list path $name $side [$path check_role] $slack $endpoint] "\t"]
    }
    foreach endpoint $ends {
      if {![dict exists $timed $endpoint]} {
        puts $out [join [list untimed $name $side $endpoint] "\t"]
      }
    }
  }
}
close $out
puts "reset_sta: [expr {[llength $starts] / 2}] starts done"
