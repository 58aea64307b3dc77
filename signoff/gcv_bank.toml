# -----------------------------------------------------------------------------
# gcv_bank.toml  Sign-off configuration of the bank partition
# -----------------------------------------------------------------------------

include = "signoff/gcv_bank.limits.toml"
design  = "designs/gcv_bank.json"

[files]
synth = "build/flow/gcv_bank/synth/synth.v"
def   = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.def"
gds   = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.gds"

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
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
