# -----------------------------------------------------------------------------
# gcv_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/gcv_top.limits.toml"
design  = "designs/gcv_top.json"
patience = 3

[files]
synth = "build/flow/gcv_top/synth/synth.v"
def   = "build/flow/gcv_top/results/asap7/gcv_top/base/6_final.def"
gds   = "build/flow/gcv_top/results/asap7/gcv_top/base/6_final.gds"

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

[[macro]]
name = "gcv_bank"
lef  = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank.lef"
gds  = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.gds"
lib  = { slow = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_slow.lib", typical = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_typical.lib", fast = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_fast.lib" }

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
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
