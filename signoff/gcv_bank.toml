# -----------------------------------------------------------------------------
# gcv_bank.toml  Sign-off configuration of the bank partition
# -----------------------------------------------------------------------------

include = ["signoff/gcv_bank.limits.toml", "signoff/gcv_bank_checks.toml"]

[files]
synth = "build/flow/gcv_bank/synth/synth.v"
def   = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.def"
gds   = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.gds"
