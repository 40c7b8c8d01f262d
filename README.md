# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 37,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock.

<img src="runs/final_layout.png" width="560" alt="Routed spx: two macro rows around the central logic band">

## Status

**Release 1.0 is commit 59e212e.** From a clean checkout of that commit, with the locked limits
beside it, an empty build folder and an empty HOME, `make signoff SIGNOFF_DEFS=--release` rebuilt both
layouts from the RTL in about 65 minutes and ended `SIGNOFF PASS spx-base: 31 passed` and `SIGNOFF
PASS spx-eco: 32 passed` under the release bars (lock compared, record within 2%, every fault planted,
those marked for release included), and every own check passed. `make views` then built and read back
the views of both layouts (36 of 36 checks each). The checkout was first laid at 47eee93, whose
`make signoff` signed off the frozen layout and then stopped on a misplaced ECO scan target; 59e212e
moves only that target, and make kept the frozen layout's results, whose inputs were unchanged, and
built and signed off the rest. Later commits change documents only.

RTL freeze: the RTL is frozen at commit ad70dec
(`TAPS` = 11). A later RTL change needs a reason from a report, a review or a failing test, written in
its commit.

Two routed layouts are handed over. The **frozen layout** on the installed kit is **signed off**:
`SIGNOFF PASS spx-base` ([closure record](runs/closure.rst)). The **ECO layout** takes the
kit update (met1 to met4 capacitance +12%, banned cells) on the frozen layout and is **signed off**:
`SIGNOFF PASS spx-eco` ([ECO record](runs/kit_update_eco.rst)). Both runs read the layouts
built at commit d00f1ad (frozen layout unchanged since 82f79fc), both modes, `func` and `shift`, at the
ss, tt and ff corners with extracted parasitics, and are recorded in `runs/signoff.csv`. The SRAMs have
typical-only views, so their timing and power figures are estimates.

| Target (specification) | Limit | Frozen layout | ECO layout |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns) | setup +1.010 ns (func), +22.24 ns (shift) | setup +0.827 ns, +22.09 ns |
| Setup at tt / ff | no negative slack | +3.809 / +4.728 ns | +3.616 / +4.601 ns |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.519 / +0.240 / +0.125 ns | +0.541 / +0.255 / +0.140 ns |
| Banned cells of the kit update | none after the ECO | 2,175 (kit as installed) | 0 |
| Outline, pins, pin order, macros, clock tree | as frozen | die 3,039.68 x 1,534.08 um, 4,663,112 um2 | identical (sign-off `frozen`, own macro check) |
| Die area goal | 4,650,000 to 4,676,000 um2 | 4,663,112 um2 | 4,663,112 um2 |
| Utilization, 2:1, long side east-west | 46% | 45.85% | 45.89% |
| Logic cells | about 38,000 | 37,343 ([by unit](runs/sizing.rst)) | same netlist, cells swapped |
| Clock insertion at ss (`reg_clk`), skew, port skew | (figures only) | 2.66 ns, 0.293 ns, 0.186 ns | 2.75 ns, 0.318 ns, 0.183 ns |
| Static IR drop, fed at the met5 strap ends | 3% per rail | 0.375% | 0.381% |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | no net above met4 | no net above met4 |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | (RTL) |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | (RTL) |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles, measured by the testbench (`lms` run) | (RTL) |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.8%, 98.6%; 27 of 30, 19 of 20 | (RTL) |
| Power on the workload | (figure only) | 99.4 mW, clock 6.9 mW, macros 60.6 mW (estimate) | 100.9 mW, clock 7.2 mW |

Testbench figures come from the sign-off's bench check on the RTL and hold for both layouts, whose
netlists the sign-off proves equal to it.

Closed: the specification, the reference model, the RTL, the testbench, both layouts and their full
sign-off, the kit update and its check, the ECO with its own checks (banned cells, macro placement) and
their planted faults, the hand-off views and notes ([hand-off notes](doc/integration.rst)).

Open, and why:

- The LMS update latency is measured in the `lms` run, not in `workload`, because the testbench may not
  look inside the design and aimed register reads would change the workload's traffic and power.
- The SRAMs have typical-only views: their timing and power are estimates with a 10% derate and a 6 mW
  allowance each.
- The kit update's cell list check finds a missing banned cell but not an extra one (review row E8), and
  ECO legalization has no displacement bound (row E9).
- The hand-off views have no `shift`-mode timing models, and their readback does not compare model
  tables with flat timing.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the kit update check and its fault, the sign-off tool's lock, design, bench, coverage and mutant checks, the testbench at other filter lengths, and the flow through placement with equivalence, early sign-off, the floorplan check, the unit count and the scan and four-state simulations |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place`, `make route`, `make gds` | Synthesis, placement, routing and the GDS of the frozen layout in `build/spx/` |
| `make kit-update`, `make impact`, `make eco`, `make eco-gds` | The updated kit files, the frozen layout timed with them, and the ECO layout in `build/spx-eco/` |
| `make signoff` | Rebuilds both layouts from the RTL, signs off both (`spx-base`, `spx-eco`) and runs the own checks: scan shift on both netlists, four-state reset, final floorplan and outline, cells by unit, kit update, power feed points, banned cells, macro placement, twiddle ROM |
| `make views` | The hand-off views of both layouts, read back (after `make signoff`) |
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
