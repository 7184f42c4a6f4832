# ==============================================================================
# top_pins.tcl: top-level pins by interface
# ==============================================================================

source $::env(RCFL_FLOW)/pin_util.tcl
source $::env(RCFL_FLOW)/top_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

# Spans from the placed partitions
set list_box    [[lindex [insts_of rcfl_flist] 0] getBBox]
set bank_box    [[lindex [insts_of rcfl_cbank] 0] getBBox]
set middle      [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set list_x      [um [$list_box xMin]]
set list_width  [um [$list_box getDX]]
set list_y      [um [$list_box yMin]]
set list_top    [um [$list_box yMax]]
set bank_y      [um [$bank_box yMin]]
set bank_top    [um [$bank_box yMax]]
set channel_mid [expr {($list_top + $bank_y) / 2}]

set constrained {}

# Dequeue and completion (north), one group a port in port order, near the
# middle so that ready and advance stay short
set north_span [span [expr {$middle - 48.0}] [expr {$middle + 48.0}]]
for {set port 0} {$port < 8} {incr port} {
  set pins [concat \
    [bus_slice deq_valid 1 $port] [bus_slice deq_ready 1 $port] \
    [bus_slice deq_id 14 $port] [bus_slice deq_pool 3 $port] \
    [bus_slice cmp_valid 1 $port]]
  set_io_pin_constraint -region top:$north_span -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
  lappend constrained {*}$pins
}

# Set and allocation port s (south), under free-list lane s
for {set port 0} {$port < 4} {incr port} {
  set lane_span [span [expr {$list_x + $port * $list_width / 4 + 2.0}] \
                      [expr {$list_x + ($port + 1) * $list_width / 4 - 2.0}]]
  set set_pins [concat \
    [bus_slice set_valid 1 $port] [bus_slice set_ready 1 $port] \
    [bus_slice set_id 14 $port] [bus_slice set_count 7 $port]]
  set alloc_pins [concat \
    [bus_slice alloc_valid 1 $port] [bus_slice alloc_ready 1 $port] \
    [bus_slice alloc_pool 3 $port] [bus_slice alloc_rsp_valid 1 $port] \
    [bus_slice alloc_rsp_id 14 $port] [bus_slice alloc_rsp_deny 1 $port]]
  foreach pins [list $set_pins $alloc_pins] {
    set_io_pin_constraint -region bottom:$lane_span -pin_names $pins
    set_io_pin_constraint -group -order -pin_names $pins
    lappend constrained {*}$pins
  }
}

# Clocks and resets (west), where the clock spine turns into the middle channel
set pins [port_names {clk rst_n reg_clk reg_rst_n}]
set_io_pin_constraint -region left:[span [expr {$channel_mid - 4.0}] [expr {$channel_mid + 4.0}]] -pin_names $pins
lappend constrained {*}$pins

# Register port (west), beside the count-bank row
set pins [port_names {reg_req reg_ack reg_wr reg_addr[*] reg_wdata[*] reg_rdata[*]}]
set_io_pin_constraint -region left:[span [expr {$bank_y + 4.0}] [expr {$bank_top - 4.0}]] -pin_names $pins
lappend constrained {*}$pins

# Scan (west), beside the free-list partition
set pins [port_names {scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:[span [expr {$list_y + 4.0}] [expr {$list_top - 4.0}]] -pin_names $pins
lappend constrained {*}$pins

check_all_constrained $constrained
