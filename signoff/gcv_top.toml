# -----------------------------------------------------------------------------
# gcv_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/gcv_top.limits.toml", "signoff/gcv_top_checks.toml"]

[files]
synth = "build/flow/gcv_top/synth/synth.v"
def   = "build/flow/gcv_top/results/asap7/gcv_top/base/6_final.def"
gds   = "build/flow/gcv_top/results/asap7/gcv_top/base/6_final.gds"

# -----------------------------------------------------------------------------
# Partition as signed off
# -----------------------------------------------------------------------------

[[macro]]
name = "gcv_bank"
lef  = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank.lef"
gds  = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.gds"
lib  = { slow = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_slow.lib", typical = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_typical.lib", fast = "build/flow/gcv_bank/results/asap7/gcv_bank/base/gcv_bank_fast.lib" }
