# Frozen design variant

# The 78 MHz grade
[vars]
design_file = "design.json"
core_period = "12.82"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Power on the sign-off workload, held since the power recovery of release 1.1
[[goal]]
figure = "power_mw"
max = 94.0
