# ==============================================================================
# top_before_global_route.tcl: delay cells at the data inputs
# ==============================================================================

# An input bit's path has only its wire against the tree's on-chip variation
# at the fast corner, so hold repair gave every bit of the dequeue and set
# ports one to three cells. The buffer that each of these data inputs already
# has at its pin becomes the kit's slowest delay cell instead. Their setup
# budgets (470 and 590 ps outside) leave room, and the valid inputs, whose
# paths reach the ready outputs, keep their buffers.
set block [ord::get_db_block]
set delay_cell HB4xp67_ASAP7_75t_R
set changed 0
foreach port [get_ports {deq_id[*] deq_pool[*] set_id[*] set_count[*] alloc_pool[*]}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} continue
  set inst [lindex $loads 0]
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} continue
  if {[replace_cell [get_cells [$inst getName]] $delay_cell]} {
    incr changed
  }
}
utl::info FLW 989 "$changed data input buffers made $delay_cell"
