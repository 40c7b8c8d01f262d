# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 37,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock.

<img src="runs/trial_placement.png" width="560" alt="Placed spx: two macro rows around the central logic band">

## Status

The figures below come from commit ad70dec (RTL at TAPS = 11, constraints and flow) unless a row
says otherwise. The design is **not signed off**: the first full sign-off run has not completed yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns) | WNS +0.630 ns, TNS 0 after placement, ideal clocks | [trial placement](runs/trial_placement.rst), TAPS = 11 |
| Logic cells | about 38,000 | 37,051 at TAPS = 11 | [sizing](runs/sizing.rst) |
| Utilization, 2:1, long side east-west | 46% | 46%, die 3,038 x 1,531 um | [trial placement](runs/trial_placement.rst) |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | [testbench](doc/verification.rst), workload run, commit ee6daac |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | [testbench](doc/verification.rst), workload run, commit ee6daac |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | [testbench](doc/verification.rst), workload run, commit ee6daac |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.8%, 98.6%; 27 of 30, 19 of 20 | sign-off tool, commit ee6daac |
| LMS error to coefficients | within 8 cycles | 2 cycles, by design and RTL assertion | plan, *Canceller* |
| Setup and hold in both modes, extracted | no negative slack | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

Closed: the specification, the reference model, the RTL at full size, the testbench on the RTL, and
the flow through placement with its checks in CI. Open: clock tree, routing, GDS, the full sign-off
run, coverage, RTL freeze, and the kit-update ECO.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the sign-off tool's lock, design, bench and mutant checks, and the flow through placement with equivalence, early sign-off and the floorplan check |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place` | Synthesis and placement of `spx` into `build/spx/` |
| `make taps` | Synthesis at several values of `TAPS`, for sizing |

The project needs the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`),
OpenROAD and its flow scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3.11 with NumPy and
pytest, and the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence run on the
team's tools, which `tools/README.rst` names with their versions and roles.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (the specification), the interface (ports, registers, outcomes), the design review, verification |
| `rtl/` | SystemVerilog, one module per file, top `spx` |
| `model/` | Bit-exact Python reference model, its unit tests, the testbench case generator |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and its generated stimulus and expected outputs |
| `constraints/` | SDC files by mode, `func` and `shift` |
| `flow/` | Tcl flow library with the block's setup, floorplan, grid and clock files, driven by make |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
