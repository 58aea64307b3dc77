# -----------------------------------------------------------------------------
# gcv_top_checks.toml  Sign-off settings shared by the top level runs
# -----------------------------------------------------------------------------

design   = "designs/gcv_top.json"
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gcv_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcv_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Drivers and loads of the ports that the specification gives no budget
# -----------------------------------------------------------------------------

# Every port faces a buffer of the chip's own logic
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Shift data takes 30% of the 10 ns shift period outside the block
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_sum_tuser[30]", "s_sum_tuser[31]"]
reason = "bits 31:30 of the summary's user field are ignored (Leyburn-GCV interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_upd_lba[3]", "s_upd_lba[4]", "s_upd_lba[5]", "s_upd_lba[6]", "s_upd_lba[7]", "s_upd_lba[8]"]
reason = "a notice acts on the whole segment of its LBA, so the entry bits 8:3 are not needed (Leyburn-GCV interface, section 7)"

# -----------------------------------------------------------------------------
# Clock domain crossings and resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.u_ring_node.acknowledge_toggle", "u_top_regs.u_ring_node.request_toggle"]
stages = 3
reason = "request and acknowledge toggles of the head's ring node, each through a three-flop synchronizer (Leyburn-GCV specification, section 3.1)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_pipe.head_rst_n", "u_reset_pipe.spine_rst_n",
          "u_reset_pipe.head_ring_rst_n", "u_reset_pipe.spine_ring_rst_n"]
modes  = ["func"]
reason = "the reset pins reach the head and spine reset registers only through the synchronizers' test bypass, which test_mode selects; test_mode is 0 in functional mode"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "u_reset_pipe.head_rst_n", "u_reset_pipe.head_ring_rst_n"]
modes  = ["func"]
reason = "both reset pins enter two-flop reset synchronizers, and each half of the head's ring node takes the other domain's reset through one more (Leyburn-GCV specification, section 3.3)"

[[crossing]]
scheme = "other"
from   = ["scan_in", "ring_scan_in"]
to     = ["u_bank*.scan_in", "u_bank0.ring_scan_in"]
modes  = ["func"]
reason = "scan data into each partition's first scan flop, which takes it only while scan_en is 1; scan_en is 0 in functional mode, and the partition's own run checks its inside (Leyburn-GCV specification, section 11)"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.u_ring_node.read_data", "u_top_regs.u_ring_node.request_write",
          "u_top_regs.u_ring_node.request_data", "u_top_regs.u_ring_node.request_register"]
reason = "held stable by the sending side until the receiving side has seen the synchronized toggle, which enables the capture (Leyburn-GCV specification, section 3.1)"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
