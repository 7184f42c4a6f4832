# ==============================================================================
# rcfl_top.toml: sign-off of the top level
# ==============================================================================

include = "signoff/rcfl_top.limits.toml"
design  = "designs/rcfl_top.json"

[files]
synth = "build/flow_top/synth/rcfl_top.v"
def   = "build/flow_top/results/asap7/rcfl_top/base/6_final.def"
gds   = "build/flow_top/results/asap7/rcfl_top/base/6_final.gds"

# Release 1.1's routed top, rebuilt by make start. Every layer of a new layout
# may change, while the chip keeps the ports, pins and outline.
[frozen]
start  = "build/start/flow_top/results/asap7/rcfl_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "each release is laid out in the frame of release 1.1, whose ports, pins, pin order and outline the chip holds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcfl_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcfl_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Pins of the final revision, and scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["deq_pool", "alloc_pool"]
reason = "pool of each dequeue and allocation, pins of the final revision that the base revision does not read"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data above bit 5: no register of the base revision's map has them; the final revision's pool limits take them"

[[allow]]
what   = "constant_output"
names  = ["alloc_rsp_deny"]
reason = "allocation denied by a pool limit, a pin of the final revision that the base revision ties low"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops join the chains after global placement; the RTL threads only the partitions' chains and ties the register-clock chain's output low"

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk, and the resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request", "u_reg_core.done"]
reason = "four-phase register handshake: the request into clk, done back into reg_clk, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.write", "u_reg_frontend.address", "u_reg_frontend.write_data"]
reason = "taken by the front end with the reg_req sample that starts the access and held while its request is high and through its own reset; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.read_data"]
reason = "held by the core while done is high; the front end takes them on the synchronized done"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the tester holds the resets directly; shift paths are checked by the scan shift simulation"

# ------------------------------------------------------------------------------
# Scan ports in functional mode: the same budget as the dequeue pins
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The partitions, as their routed views
[[macro]]
name = "rcfl_cbank"
lef  = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank.lef"
gds  = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.gds"
lib  = { slow = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_slow.lib", typical = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_typical.lib", fast = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_fast.lib" }

[[macro]]
name = "rcfl_flist"
lef  = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist.lef"
gds  = "build/flow_flist/results/asap7/rcfl_flist/base/6_final.gds"
lib  = { slow = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_slow.lib", typical = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_typical.lib", fast = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_fast.lib" }

# ------------------------------------------------------------------------------
# Power: the steady window of the workload run
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------------------------
# Power less the memories, all levels
# ------------------------------------------------------------------------------

# The top's run counts each partition with its own run's whole power, so its
# figures lack the partitions' memories. The formula takes them as release
# 1.2's partition runs counted them, 4 x 34.893 + 67.379 = 206.951 mW, which
# holds while the memories' accesses stay as they are. Release 1.2, run record
# f03: 249.677 - 206.951 = 42.726 mW.
[[goal]]
figure = "power_less_memories_mw"
value  = "power_mw - 206.951"
max    = 38.453                     # 90% of release 1.2's
