# Frozen design variant

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Power on the sign-off workload, held since the power recovery of release 1.1
[[goal]]
figure = "power_mw"
max = 94.0
