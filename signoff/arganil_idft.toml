include = ["signoff/arganil_idft.limits.toml", "signoff/arganil_idft.layout.toml"]
design = "design.json"
patience = 3

# the 1,228.8 MHz grade, the release's main configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.8138

# Release 1.3's placed cells (run signoff-5), as in releases 2.0 and 2.1. The plan's aim of 50,000 is not met.
[[goal]]
figure = "placed_cells"
max = 62660
