# -----------------------------------------------------------------------------
# gcv_bank_checks.toml  Sign-off settings shared by the bank partition runs
# -----------------------------------------------------------------------------

design  = "designs/gcv_bank.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gcv_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcv_bank_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# The order buffer's macro is built with the rest of the top, in whose
# testbench the partition is tested
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Port budgets of the partition (specification, partition budgets)
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.040, 0.570]
output_ns = [0.0, 0.570]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 3.0]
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
names  = ["dsp_lba[0]", "dsp_lba[1]", "dsp_lba[2]", "dsp_lba[32]", "dsp_lba[33]", "dsp_lba[34]",
          "dsp_lba[64]", "dsp_lba[65]", "dsp_lba[66]", "dsp_lba[96]", "dsp_lba[97]", "dsp_lba[98]"]
reason = "LBA bits 2:0 of each entry slot enter the bank hash, which the partition does not need once an entry reaches it (Leyburn-GCV interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["fil_data[30]", "fil_data[31]", "fil_data[62]", "fil_data[63]", "fil_data[94]", "fil_data[95]",
          "fil_data[126]", "fil_data[127]", "fil_data[158]", "fil_data[159]", "fil_data[190]", "fil_data[191]",
          "fil_data[222]", "fil_data[223]", "fil_data[254]", "fil_data[255]"]
reason = "bits 31:30 of every map word are ignored (Leyburn-GCV interface, section 5.3)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port is kept so that every partition carries the plan's scan port set"

# -----------------------------------------------------------------------------
# Clock domain crossings of the ring node
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ring_node.acknowledge_toggle", "u_regs.u_ring_node.request_toggle"]
stages = 3
reason = "request and acknowledge toggles of the ring node's handshake, each through a three-flop synchronizer (Leyburn-GCV specification, section 3.1)"

[[crossing]]
scheme = "reset"
from   = ["reset_n", "ring_reset_n"]
modes  = ["func"]
reason = "each half of the ring node takes the other domain's reset through a two-flop synchronizer (Leyburn-GCV specification, section 3.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ring_node.read_data", "u_regs.u_ring_node.request_write",
          "u_regs.u_ring_node.request_data", "u_regs.u_ring_node.request_register"]
reason = "held stable by the sending side until the receiving side has seen the synchronized toggle, which enables the capture (Leyburn-GCV specification, section 3.1)"

[[crossing]]
scheme = "static"
from   = ["bank_id_q"]
reason = "bank_id is tied at the top level, so its register never changes after reset"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
