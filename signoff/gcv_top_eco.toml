# -----------------------------------------------------------------------------
# gcv_top_eco.toml  Sign-off configuration of the top level after the kit update
# -----------------------------------------------------------------------------

include = ["signoff/gcv_top.limits.toml", "signoff/gcv_top_checks.toml"]

[files]
synth = "build/flow/gcv_top/synth/synth.v"
def   = "build/flow/gcv_top/results/asap7/gcv_top/kit/6_final.def"
gds   = "build/flow/gcv_top/results/asap7/gcv_top/kit/6_final.gds"

# -----------------------------------------------------------------------------
# Partition after the kit update
# -----------------------------------------------------------------------------

[[macro]]
name = "gcv_bank"
lef  = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/gcv_bank.lef"
gds  = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/6_final.gds"
lib  = { slow = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/gcv_bank_slow.lib", typical = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/gcv_bank_typical.lib", fast = "build/flow/gcv_bank/results/asap7/gcv_bank/kit/gcv_bank_fast.lib" }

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
start  = "build/flow/gcv_top/results/asap7/gcv_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update is taken as an ECO on the signed-off layout, whose outline, ports, pins and clock tree stay as they are"
