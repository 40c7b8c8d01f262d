# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 35,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock. A faster grade of the same RTL runs
at 100 MHz on the updated kit in the same outline.

<img src="runs/final_layout.png" width="560" alt="Routed spx: two macro rows around the central logic band">

## Status

**Release 1.3 is commit b714880.** It recovers power and area on the 100 MHz layout at their causes,
with no RTL change: workload power 100.29 to 94.39 mW, utilisation 46.91 to 46.04% (the 46% target is
still missed, below), `core_clk` insertion 3.02 to 2.59 ns, port skew 0.280 to 0.096 ns ([fast recovery
record](runs/fast_recovery.rst)). The release run of b714880 from a clean checkout with an empty HOME
(`make signoff SIGNOFF_DEFS=--release`, 85 minutes) rebuilt all three layouts from the RTL and ended
`SIGNOFF PASS spx-base` (31 passed), `SIGNOFF PASS spx-eco` (32 passed) and `SIGNOFF PASS spx-fast` (32
passed), with every own check passing; `make views` then built and read back every view of the three
layouts (85 of 85 checks each, both planted view faults caught). Its routed DEFs are byte-equal to
those of the record runs below, and its sign-off figures equal theirs. The first release run, of ac5ea4d, stopped on
the fast layout because the pending list held a row for the project's own utilisation figure, which the
sign-off does not take; b714880 takes the row out. The 78 MHz layouts rebuild byte-equal to release
1.2's (netlist, frozen DEF and ECO DEF).

Release 1.2, commit 50c9b8d, added the 100 MHz grade, signed off at 10 ns with +0.509 ns of setup at ss,
100.29 mW on the workload, 46.91% utilisation, 3.02 ns insertion and 0.280 ns port skew, from a clean
release run of all three layouts ([speed grade record](runs/speed_grade.rst)). Release 1.1 was commit
2101226: the 78 MHz grade on both kits, 79.76 mW (frozen) and 81.14 mW (ECO) on the workload, setup at ss
+1.211 / +0.969 ns ([power recovery record](runs/power_recovery.rst)). Release 1.0 was commit 59e212e.

RTL freeze: the RTL is frozen at commit 903aa49 (`TAPS` = 11). Releases 1.2 and 1.3 change no RTL. The
plan's remedy for the filter's product stage (registered copies of the slot phase beside each multiplier)
was built in a scratch copy during the recovery and not taken: it maps the multipliers 3% smaller, but every
placement of it gave a clock tree over the insertion target ([fast recovery record](runs/fast_recovery.rst)). A later
RTL change needs a reason from a report, a review or a failing test, written in its commit.

Three routed layouts are handed over, all **signed off**:

- the **frozen layout**, 78 MHz on the installed kit: `SIGNOFF PASS spx-base`;
- the **ECO layout**, the kit update (met1 to met4 capacitance +12%, banned cells) by ECO on the frozen
  layout: `SIGNOFF PASS spx-eco` ([ECO record](runs/kit_update_eco.rst));
- the **fast layout**, 100 MHz, a fresh implementation on the updated kit in the frozen outline, with
  its pins, pin order and macro places: `SIGNOFF PASS spx-fast` ([speed grade
  record](runs/speed_grade.rst), [fast recovery record](runs/fast_recovery.rst)).

Figures come from the record runs in `runs/signoff.csv` and their reports: the frozen and ECO layouts'
from commit 975e2b1 (release 1.1, rebuilt identical since), the fast layout's from commit 0918d8b
(recorded in 2a8591d). All are in both modes, `func` and `shift`, at the ss, tt and ff corners with
extracted parasitics. The SRAMs have typical-only views, so their timing and power figures are
estimates.

<img src="runs/fast_layout.png" width="560" alt="Routed fast layout: the same macro rows and pins, with a denser central logic band">

| Target (specification) | Limit | Frozen layout, 975e2b1 | ECO layout, 975e2b1 | Fast layout, 0918d8b |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns); fast grade 100 MHz (10.00 ns) | setup +1.211 ns (func), +21.88 ns (shift) | setup +0.969 ns, +21.73 ns | setup +0.134 ns (func), +21.49 ns (shift) at 10 ns |
| Setup at tt / ff | no negative slack | +4.025 / +4.761 ns | +3.890 / +4.681 ns | +1.677 / +2.226 ns |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.456 / +0.186 / +0.089 ns | +0.610 / +0.273 / +0.150 ns | +0.489 / +0.207 / +0.108 ns |
| Register clock | 39 MHz; fast grade 50 MHz | met (in the figures above) | met | met |
| Kit | installed; updated for the ECO and fast layouts | installed | updated | updated from synthesis on |
| Banned cells of the kit update | none on the updated kit | 2,408 (kit as installed) | 0 | 0 |
| Outline, pins, pin order, macros | as frozen | die 3,039.68 x 1,534.08 um | identical, clock tree too; largest cell move 8.16 um | identical (sign-off `frozen`, own macro check) |
| Die area goal | 4,650,000 to 4,676,000 um2 | 4,663,112 um2 | 4,663,112 um2 | 4,663,112 um2 |
| Utilization in the outline | 46% | 45.56% | 45.60% | 46.04%, **not met** (release 1.2: 46.91%) |
| Logic cells | about 38,000 | 35,408 ([by unit](runs/sizing.rst)) | same netlist, cells swapped | 42,631 ([by unit](runs/speed_grade.rst)) |
| Clock insertion at ss (`core_clk`), skew, port skew | fast grade: 2.65, 0.408, 0.22 ns (goals) | 2.40 ns, 0.272 ns, 0.175 ns | 2.50 ns, 0.295 ns, 0.156 ns | 2.59 ns, 0.390 ns, 0.096 ns (release 1.2: 3.02, 0.408, 0.280) |
| Static IR drop, fed at the met5 strap ends, 6 mW per macro | 3% per rail | 0.303% | 0.311% | 0.392% (under 0.51% at 7.7 mW per macro) |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | no net above met4 | no net above met4 | no net above met4 |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | (RTL) | 4.0 cycles per sample at 10 ns (25 Msps) |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | (RTL) | 4,096 cycles |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) | 6 cycles, min = max |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles, measured by the testbench (`lms` run) | (RTL) | 2 cycles |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.7%, 98.5%; 28 of 30, 19 of 20 | (RTL) | the same RTL and results |
| Power on the workload, glitch power not counted | goal 94.0 / 95.0 / 95.0 mW | 79.76 mW, clock 5.46 mW, macros 46.86 mW (estimate) | 81.14 mW, clock 5.70 mW | 94.39 mW at 100 MHz, clock 7.34 mW, macros 48.20 mW (estimate; release 1.2: 100.29 mW) |
| Models against flat timing, four port conditions | 5 ps + 1% | within +6.9 / -5.7 ps | within +9.7 / -6.7 ps | within +7.4 / -5.3 ps |

Testbench figures come from the sign-off's bench check on the RTL, at 12.82 ns for the 78 MHz grade and
at 10 ns for the fast grade, and hold for every layout, whose netlists the sign-off proves equal to the
RTL and runs through the testbench.

Closed: the specification, the reference model, the RTL, the testbench, the three layouts and their full
sign-off from one clean release run (release 1.3, b714880), the power recovery and its goals, the kit update and its exact list check, the ECO with its
own checks (banned cells, macro placement, cell moves) and their planted faults, the fast grade with its
own checks (scan shift, floorplan and outline, macro places and pins against the frozen layout, banned
cells, cells by unit; the four-state reset check runs on the RTL, which both grades share), its period,
power, insertion, skew and port skew goals and the recovery of release 1.3 (the class table now reads
output ports as the sign-off does), the hand-off views of all three layouts with
shift-mode models compared with flat timing at four port conditions, and the hand-off notes, the fast
grade's included ([hand-off notes](doc/integration.rst)).

Open, and why:

- The LMS update latency is measured in the `lms` run, not in `workload`, because the testbench may not
  look inside the design and aimed register reads would change the workload's traffic and power.
- The SRAMs have typical-only views: their timing and power are estimates with a 10% derate and a 6 mW
  allowance each (7.7 mW is the fast grade's own estimate). Their Liberty clock power does not depend on
  the select, so the 13.7 mW that the SRAM port gates save is an estimate of the same kind.
- Three mutants survive (the FFT's bin-read select of one SRAM stuck open, which changes power only, and
  two of the delay buffer's held-write logic). They are listed in *Burford-SPX verification* rather than
  in `tb/pending`, because the mutants check passes and the sign-off rejects a pending row under which
  nothing fails.
- The fast layout fills 46.04% of the frozen core against the 46% target. The layouts that reached 45.87
  to 45.99% missed the clock targets, and with the tree that meets them the setup repair of the filter's
  product stage takes about 2.5k um2. The fast floorplan check holds 46.05%. The miss is not in
  `signoff/pending`: the sign-off takes only rows that name one of its own checks, and stops with an
  error on a row for the project's own utilisation figure, so the list is empty.
- The fast tree's depth moves with the placement: placements that differ only in their netlist or density
  gave mean arrivals up to 0.3 ns apart. The signed-off layout meets the insertion, skew and port skew
  goals; a rebuilt layout is held to them by the sign-off.
- The 78 MHz layouts keep three port nets of 290 to 330 um, which the fast grade's flow no longer
  allows; their models still compare within tolerance, and those layouts stay frozen.
- The fast layout's setup slack at ss is +0.134 ns, against +0.509 ns in release 1.2: the recovery gave
  back slack that no path needed, and the filter's product stage is again the worst class.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the kit update check and its fault, the sign-off tool's lock, design, bench, coverage and mutant checks, the testbench at other filter lengths, the flow through placement with equivalence, early sign-off, the floorplan check, the unit count and the scan and four-state simulations, and the fast grade through placement with its early sign-off, floorplan check and equivalence |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place`, `make route`, `make gds` | Synthesis, placement, routing and the GDS of the frozen layout in `build/spx/` |
| `make kit-update`, `make impact`, `make eco`, `make eco-gds` | The updated kit files, the frozen layout timed with them, and the ECO layout in `build/spx-eco/` |
| `make fast-place`, `make fast` | The fast grade (`GRADE=fast`) through placement, and to the routed layout, its GDS, picture and timing, in `build/spx-fast/` |
| `make fast-classes` | The worst setup path of each class of the fast grade, placed and routed |
| `make signoff` | Rebuilds the three layouts from the RTL, signs off all three (`spx-base`, `spx-eco`, `spx-fast`) and runs the own checks: scan shift on all three netlists, four-state reset, final floorplan and outline, cells by unit, kit update, power feed points, banned cells, macro placement, ECO cell moves, the fast layout's macros, pins and outline against the frozen layout, twiddle ROM |
| `make views` | The hand-off views of the three layouts, functional and shift models compared with flat timing at four port conditions, read back, and two planted view faults (after `make signoff`) |
| `python3 scripts/power_groups.py` | Power on the workload by class and by unit, from the sign-off's per-instance power table |
| `python3 scripts/buffer_origins.py` | Buffers and inverters of a layout by the step that inserted them, with area, workload power, units and head nets, and cells by unit |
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
| `constraints/` | SDC files by mode, `func` and `shift`; the core period comes from `SPX_CORE_PERIOD` (12.82 ns unless set) |
| `flow/` | Tcl flow library with the block's setup, floorplan, grid, clock, ECO, kit and fast-grade files, driven by make |
| `signoff/` | Sign-off configuration with its three variants (`base`, `eco`, `fast`), the specification's limits, and the pending list (empty) |
| `runs/` | Table of runs, a record of each run that decided something, the layout pictures (`final_layout.png` and `fast_layout.png`, written by the flow's picture step and copied here) and the sign-off figures |
| `tests/` | Generated testbench cases, scan and four-state benches, planted faults for the own checks |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
