# ==============================================================================
# pin_util.tcl: port queries and edge spans for pin placement
# ==============================================================================

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Bits W*p .. W*p+W-1 of a packed bus, for port p.
proc bus_slice {bus width index} {
  set names {}
  for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Every signal port needs an edge, so that none is left to chance.
proc check_all_constrained {constrained} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $constrained} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 911 "ports without an edge: [lrange $missing 0 9]"
  }
}
