# ==============================================================================
# top_pdn.tcl: top power grid with M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 straps on free tracks
# ------------------------------------------------------------------------------

# Every third M7 track from the first is kept for the chip. Straps are one
# track wide, since the next width that the layer allows (0.16 um) does not fit
# between kept tracks. A VDD and VSS pair fills the two free tracks of a group
# of three, and the pairs repeat every fifteen groups (2.88 um).
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set layer  [[[ord::get_db] getTech] findLayer M7]
set grid   [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridX]]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set width  [$layer getWidth]
set group  [expr {3 * $pitch}]

# The offset counts from the core's edge to the centre of the first strap.
set first 1
while {[lindex $tracks $first] - $width / 2 < [$core xMin]} {
  incr first 3
}
set offset [expr {[lindex $tracks $first] - [$core xMin]}]

set dbu [$block getDbUnitsPerMicron]
set strap_width   [expr {double($width) / $dbu}]
set strap_spacing [expr {double($pitch - $width) / $dbu}]
set strap_pitch   [expr {15 * double($group) / $dbu}]
set strap_offset  [expr {double($offset) / $dbu}]

# ------------------------------------------------------------------------------
# Grid of the top's own areas
# ------------------------------------------------------------------------------

# Rails, M5 and M6 straps are cut round the partitions, so they stand only in
# the strips and channels. The M7 straps cross the whole die and are the
# top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of stacked V6 arrays are drawn 34 nm apart by default, under the rule's
# 45 nm, so they are spread to 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The partitions' supply pins are M6 straps. The top's M7 straps cross them.
# The grid's halo is half the rows' own, so that the last rail beside a
# partition still meets the M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rcfl_cbank rcfl_flist} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
