# ==============================================================================
# repair_hooks.tcl: repair settings of laypnr's own, behind plain names
# ==============================================================================

# Repairs buffer only for the limits of slew, load and fanout and for timing.
# laypnr otherwise also sharpens the edges of nets into and over hardened
# blocks against crosstalk, which no limit of the project asks for and which
# took 5,326 nets and 5,583 buffers at the top's global route in release 1.2.
# The setting is kept in the database, so later stages keep it.
proc repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Timing and hold repaired on the routed layout's own extracted parasitics,
# with the changed nets routed and extracted again, round by round
proc repair_on_routed_parasitics {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
