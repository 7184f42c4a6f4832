# ==============================================================================
# spare_cells.tcl: spare cell groups created at the floorplan
# ==============================================================================

source $::env(RCFL_FLOW)/spare_util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The groups exist from the floorplan on, so that utilization at the floorplan
# counts them. Global placement gives them a first place, and they move to
# their own places after it.
set tie_of {}
foreach {type master count tie} $::spare_mix {
  dict set tie_of $type $tie
}

set plan    [spare_plan]
set created 0
foreach entry $plan {
  set group [lindex $entry 0]
  set ties {}
  foreach cell [spare_group_cells $group] {
    lassign $cell name type master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1013 "the kit has no $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$type in {tielo tiehi}} {
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [expr {$type eq "tielo" ? "L" : "H"}]] connect $net
      dict set ties [expr {$type eq "tielo" ? "low" : "high"}] $net
      continue
    }

    # Every signal input on its tie, the output left open
    set tie [dict get $tie_of $type]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $ties $tie]
      }
    }
  }
  incr created [llength [spare_group_cells $group]]
}

# Supply pins, then repair and removal kept off. The flops stay free of the
# flag, because the tree builder stops on a flop that it may not touch; their
# clock pins are tied, so neither the tree nor repair ever reaches them.
global_connect
set flagged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr flagged
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1014 "[llength $plan] spare groups, $created spare cells, $flagged of them and the tie nets kept from repair"
