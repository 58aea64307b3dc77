# -----------------------------------------------------------------------------
# gcv_bank_eco.toml  Sign-off configuration of the bank partition after the kit update
# -----------------------------------------------------------------------------

include = ["signoff/gcv_bank.limits.toml", "signoff/gcv_bank_checks.toml"]

[files]
synth = "build/flow/gcv_bank/synth/synth.v"
def   = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/6_final.def"
gds   = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/6_final.gds"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

# Every corner is extracted with the kit update's rules, which raise the
# capacitance of M1 to M7 by 10% (make kit)
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit/rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

[frozen]
start  = "build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update is taken as an ECO on the signed-off layout, whose outline, ports, pins and clock tree stay as they are"
