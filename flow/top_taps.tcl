# ==============================================================================
# top_taps.tcl: every row segment holds a tap
# ==============================================================================

# Rows in the channels between partitions are short, and a row without a tap
# would leave its cells unbiased.
set block [ord::get_db_block]
set taps  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}

set bare 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare} {
  utl::error FLW 960 "$bare of [llength [$block getRows]] rows hold no tap"
}
utl::info FLW 961 "[llength [$block getRows]] rows, each with a tap"
