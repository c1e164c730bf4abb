include = ["signoff/crx_fast.limits.toml", "signoff/crx_layout.toml"]

# design.json with clk_core at 10 ns, so that the bench and gate-level runs take +period_ns=10
design = "build/grades/design_100.json"

# the 100 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]
vars = { CRX_GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]
vars = { CRX_GRADE = "100" }

# power scales with the clock: crx's 65 mW at 100 MHz; the srams' own power stays
# about the same, since their ports are clocked only when selected
[[goal]]
figure = "power_mw"
max = 81.0

[[goal]]
figure = "macro_power_mw"
max = 34.3
