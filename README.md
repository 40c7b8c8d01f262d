# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 35,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock.

<img src="runs/final_layout.png" width="560" alt="Routed spx: two macro rows around the central logic band">

## Status

**Release 1.1 is commit 2101226.** From a clean checkout of that commit, with the locked limits
beside it, an empty build folder and an empty HOME, `make signoff SIGNOFF_DEFS=--release` rebuilt both
layouts from the RTL in 54 minutes and ended `SIGNOFF PASS spx-base: 31 passed` and `SIGNOFF PASS
spx-eco: 32 passed` under the release bars (lock compared, record within 2%, every fault planted, those
marked for release included), and every own check passed. `make views` then built and read back the
views of both layouts (63 of 63 checks each, and both planted view faults caught). Later commits change
documents only.

Release 1.1 recovers power on the workload: 79.76 mW on the frozen layout and 81.14 mW on the ECO layout,
against 94.0 and 95.0 mW, which the sign-off now holds as goals ([power recovery record](runs/power_recovery.rst)).
Release 1.0 was commit 59e212e, at 99.40 mW (frozen) and 100.91 mW (ECO).

RTL freeze: the RTL is frozen at commit 903aa49 (`TAPS` = 11), which added the clock gates that the
power report asked for. A later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Two routed layouts are handed over. The **frozen layout** on the installed kit is **signed off**:
`SIGNOFF PASS spx-base`. The **ECO layout** takes the kit update (met1 to met4 capacitance +12%, banned
cells) on the frozen layout and is **signed off**: `SIGNOFF PASS spx-eco` ([ECO
record](runs/kit_update_eco.rst)). The figures below come from the record runs of commit 975e2b1
(`runs/signoff.csv`), and the release run of 2101226 rebuilt the same layouts and measured the same
figures, in both modes, `func` and `shift`, at the ss, tt and ff corners with extracted parasitics. The
SRAMs have typical-only views, so their timing and power figures are estimates.

| Target (specification) | Limit | Frozen layout | ECO layout |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns) | setup +1.211 ns (func), +21.88 ns (shift) | setup +0.969 ns, +21.73 ns |
| Setup at tt / ff | no negative slack | +4.025 / +4.761 ns | +3.890 / +4.681 ns |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.456 / +0.186 / +0.089 ns | +0.610 / +0.273 / +0.150 ns |
| Banned cells of the kit update | none after the ECO | 2,408 (kit as installed) | 0 |
| Outline, pins, pin order, macros, clock tree | as frozen | die 3,039.68 x 1,534.08 um, 4,663,112 um2 | identical (sign-off `frozen`, own macro check); largest cell move 8.16 um |
| Die area goal | 4,650,000 to 4,676,000 um2 | 4,663,112 um2 | 4,663,112 um2 |
| Utilization, 2:1, long side east-west | 46% | 45.56% | 45.60% |
| Logic cells | about 38,000 | 35,408 ([by unit](runs/sizing.rst)) | same netlist, cells swapped |
| Clock insertion at ss (`core_clk`), skew, port skew | (figures only) | 2.40 ns, 0.272 ns, 0.175 ns | 2.50 ns, 0.295 ns, 0.156 ns |
| Static IR drop, fed at the met5 strap ends | 3% per rail | 0.303% | 0.311% |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | no net above met4 | no net above met4 |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | (RTL) |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | (RTL) |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles, measured by the testbench (`lms` run) | (RTL) |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.7%, 98.5%; 28 of 30, 19 of 20 | (RTL) |
| Power on the workload, glitch power not counted | goal 94.0 / 95.0 mW | 79.76 mW, clock 5.46 mW, macros 46.86 mW (estimate) | 81.14 mW, clock 5.70 mW |

Testbench figures come from the sign-off's bench check on the RTL and hold for both layouts, whose
netlists the sign-off proves equal to it.

Closed: the specification, the reference model, the RTL, the testbench, both layouts and their full
sign-off, the power recovery and its goals, the kit update and its exact list check, the ECO with its
own checks (banned cells, macro placement, cell moves) and their planted faults, the hand-off views
with shift-mode models and their comparison with flat timing, and the hand-off notes ([hand-off
notes](doc/integration.rst)).

Open, and why:

- The LMS update latency is measured in the `lms` run, not in `workload`, because the testbench may not
  look inside the design and aimed register reads would change the workload's traffic and power.
- The SRAMs have typical-only views: their timing and power are estimates with a 10% derate and a 6 mW
  allowance each. Their Liberty clock power does not depend on the select, so the 13.7 mW that the SRAM
  port gates save is an estimate of the same kind.
- A mutant of release 1.1 survives (the FFT's bin-read select of one SRAM stuck open, which changes power
  only). It is listed in *Burford-SPX verification* rather than in `tb/pending`, because the mutants
  check passes and the sign-off rejects a pending row under which nothing fails.
- The models are compared with flat timing at one input transition and one load only.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the kit update check and its fault, the sign-off tool's lock, design, bench, coverage and mutant checks, the testbench at other filter lengths, and the flow through placement with equivalence, early sign-off, the floorplan check, the unit count and the scan and four-state simulations |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place`, `make route`, `make gds` | Synthesis, placement, routing and the GDS of the frozen layout in `build/spx/` |
| `make kit-update`, `make impact`, `make eco`, `make eco-gds` | The updated kit files, the frozen layout timed with them, and the ECO layout in `build/spx-eco/` |
| `make signoff` | Rebuilds both layouts from the RTL, signs off both (`spx-base`, `spx-eco`) and runs the own checks: scan shift on both netlists, four-state reset, final floorplan and outline, cells by unit, kit update, power feed points, banned cells, macro placement, ECO cell moves, twiddle ROM |
| `make views` | The hand-off views of both layouts, functional and shift models compared with flat timing, read back, and two planted view faults (after `make signoff`) |
| `python3 scripts/power_groups.py` | Power on the workload by class and by unit, from the sign-off's per-instance power table |
| `make paths` | The 20 worst setup and hold paths of the frozen layout, by class |
| `make taps`, `make unit-sizes` | Synthesis at several values of `TAPS`, and logic cells by unit |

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
| `flow/` | Tcl flow library with the block's setup, floorplan, grid, clock and ECO files, driven by make |
| `signoff/` | Sign-off configuration with its two variants (`base`, `eco`), the specification's limits, and the pending list |
| `runs/` | Table of runs, a record of each run that decided something, the layout picture and the sign-off figures |
| `tests/` | Generated testbench cases, scan and four-state benches, planted faults for the own checks |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
