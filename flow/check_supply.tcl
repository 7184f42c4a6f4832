# ==============================================================================
# check_supply.tcl: every supply net reaches every supply pin
# ==============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 921 "$unconnected supply pins are on no net"
}
