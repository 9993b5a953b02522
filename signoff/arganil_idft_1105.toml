include = ["signoff/arganil_idft.limits.toml", "signoff/arganil_idft.layout.toml"]
design = "design_1105.json"
patience = 3

# the 1,105.92 MHz grade, judged on the build of the 1,228.8 MHz one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "904" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.904
