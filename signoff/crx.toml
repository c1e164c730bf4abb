include = ["signoff/crx.limits.toml", "signoff/crx_layout.toml"]
design = "design.json"

# the 80 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]
vars = { CRX_GRADE = "80" }

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]
vars = { CRX_GRADE = "80" }

# Release 2.0's power goals, set from the budget in the specification before the layout
# was run: every SRAM port clocked only when selected. macro_power_mw holds the 30 mW that
# the limits add to the ten SRAMs, so its bound is their own 4.3 mW plus that.
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "macro_power_mw"
max = 34.3
