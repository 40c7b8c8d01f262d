# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 35,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock. A faster grade of the same RTL runs
at 100 MHz on the updated kit in the same outline, and a compact derivative runs at 78 MHz on the
updated kit in an outline a quarter smaller.

<img src="runs/final_layout.png" width="560" alt="Routed spx: two macro rows around the central logic band">

## Status

**Release 1.4 is commit 404453f.** It adds the compact derivative `spx_compact`: the 78 MHz block on the
updated kit in a die of 2,640.40 x 1,319.20 um (3.483 mm², against 4.663 mm²), with the frozen macro plan
and the frozen pins' edges, order, layers and shapes, at 60.58% utilisation ([compact record](runs/compact.rst)).
It also gives the integrator the scan enable arrivals and the steady window of `scan_en` around a capture
edge for all four layouts ([hand-off notes](doc/integration.rst), section Scan enable timing), and keeps
the layout tool's own repair option, trial commands and messages in `tools/`. No RTL changed, and the
three released layouts rebuild with byte-equal netlists and DEFs. The release run of 404453f from a clean checkout with an empty HOME (`make signoff
SIGNOFF_DEFS=--release`, 118 minutes) rebuilt all four layouts from the RTL and ended `SIGNOFF PASS
spx-base` (31 passed), `SIGNOFF PASS spx-eco` (32), `SIGNOFF PASS spx-fast` (32) and `SIGNOFF PASS
spx_compact` (32), with every own check passing; `make views` then built and read back every view of
the four layouts (85 of 85 checks each, both planted view faults caught), and `make scan-enable` gave
the figures in the hand-off notes. Its routed DEFs are byte-equal to those of the record runs below.

Release 1.3, commit b714880, recovered power and area on the 100 MHz layout with no RTL change: workload
power 100.29 to 94.39 mW, utilisation 46.91 to 46.04% (the 46% target is still missed, below), `core_clk`
insertion 3.02 to 2.59 ns, port skew 0.280 to 0.096 ns ([fast recovery record](runs/fast_recovery.rst)),
from a clean release run of all three layouts.

Release 1.2, commit 50c9b8d, added the 100 MHz grade, signed off at 10 ns with +0.509 ns of setup at ss,
100.29 mW on the workload, 46.91% utilisation, 3.02 ns insertion and 0.280 ns port skew, from a clean
release run of all three layouts ([speed grade record](runs/speed_grade.rst)). Release 1.1 was commit
2101226: the 78 MHz grade on both kits, 79.76 mW (frozen) and 81.14 mW (ECO) on the workload, setup at ss
+1.211 / +0.969 ns ([power recovery record](runs/power_recovery.rst)). Release 1.0 was commit 59e212e.

RTL freeze: the RTL is frozen at commit 903aa49 (`TAPS` = 11). Releases 1.2 to 1.4 change no RTL. The
plan's remedy for the filter's product stage (registered copies of the slot phase beside each multiplier)
was built in a scratch copy during the recovery and not taken: it maps the multipliers 3% smaller, but every
placement of it gave a clock tree over the insertion target ([fast recovery record](runs/fast_recovery.rst)). A later
RTL change needs a reason from a report, a review or a failing test, written in its commit.

Four routed layouts are handed over, all **signed off**:

- the **frozen layout**, 78 MHz on the installed kit: `SIGNOFF PASS spx-base`;
- the **ECO layout**, the kit update (met1 to met4 capacitance +12%, banned cells) by ECO on the frozen
  layout: `SIGNOFF PASS spx-eco` ([ECO record](runs/kit_update_eco.rst));
- the **fast layout**, 100 MHz, a fresh implementation on the updated kit in the frozen outline, with
  its pins, pin order and macro places: `SIGNOFF PASS spx-fast` ([speed grade
  record](runs/speed_grade.rst), [fast recovery record](runs/fast_recovery.rst));
- the **compact layout**, 78 MHz, a fresh implementation on the updated kit in its own smaller outline,
  with the frozen pins' edges, order, layers and shapes: `SIGNOFF PASS spx_compact` ([compact
  record](runs/compact.rst)).

Figures come from the record runs in `runs/signoff.csv` and their reports: the frozen and ECO layouts'
from commit 975e2b1 (release 1.1, rebuilt identical since), the fast layout's from commit 0918d8b
(recorded in 2a8591d), the compact layout's from its sign-off at d824d25 of the layout of 8514b43
(recorded in 404453f). All are in both modes, `func` and `shift`, at the ss, tt and ff corners with
extracted parasitics. The SRAMs have typical-only views, so their timing and power figures are
estimates.

<img src="runs/fast_layout.png" width="560" alt="Routed fast layout: the same macro rows and pins, with a denser central logic band">

<img src="runs/compact_layout.png" width="490" alt="Routed compact layout: the same macro rows in a smaller die, logic in the central band and the south-east quadrant">

| Target (specification) | Limit | Frozen layout, 975e2b1 | ECO layout, 975e2b1 | Fast layout, 0918d8b | Compact layout, 8514b43 |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns); fast grade 100 MHz (10.00 ns) | setup +1.211 ns (func), +21.88 ns (shift) | setup +0.969 ns, +21.73 ns | setup +0.134 ns (func), +21.49 ns (shift) at 10 ns | setup +0.270 ns (func), +21.28 ns (shift) |
| Setup at tt / ff | no negative slack | +4.025 / +4.761 ns | +3.890 / +4.681 ns | +1.677 / +2.226 ns | +3.751 / +4.624 ns |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.456 / +0.186 / +0.089 ns | +0.610 / +0.273 / +0.150 ns | +0.489 / +0.207 / +0.108 ns | +0.460 / +0.187 / +0.084 ns |
| Register clock | 39 MHz; fast grade 50 MHz | met (in the figures above) | met | met | met |
| Kit | installed; updated for the ECO and fast layouts | installed | updated | updated from synthesis on | updated from synthesis on |
| Banned cells of the kit update | none on the updated kit | 2,408 (kit as installed) | 0 | 0 | 0 |
| Outline, pins, pin order, macros | as frozen | die 3,039.68 x 1,534.08 um | identical, clock tree too; largest cell move 8.16 um | identical (sign-off `frozen`, own macro check) | own die 2,640.40 x 1,319.20 um; frozen pin edges, order, layers and shapes (sign-off `frozen` pin order, own pin check); frozen macro plan |
| Die area goal | 4,650,000 to 4,676,000 um2 | 4,663,112 um2 | 4,663,112 um2 | 4,663,112 um2 | 3,483,216 um2 (compact goal 3,450,000 to 3,500,000, 2:1 held by the floorplan check) |
| Utilization in the outline | 46% | 45.56% | 45.60% | 46.04%, **not met** (release 1.2: 46.91%) | 60.58% (the derivative's own band, 58 to 64% routed) |
| Logic cells | about 38,000 | 35,408 ([by unit](runs/sizing.rst)) | same netlist, cells swapped | 42,631 ([by unit](runs/speed_grade.rst)) | 37,042 ([by unit](runs/compact.rst)) |
| Clock insertion at ss (`core_clk`), skew, port skew | fast grade: 2.65, 0.408, 0.22 ns (goals) | 2.40 ns, 0.272 ns, 0.175 ns | 2.50 ns, 0.295 ns, 0.156 ns | 2.59 ns, 0.390 ns, 0.096 ns (release 1.2: 3.02, 0.408, 0.280) | 2.54 ns, 0.314 ns, 0.144 ns (targets 2.50, 0.30, 0.20 ns: **insertion and skew not met**, port skew met) |
| Static IR drop, fed at the met5 strap ends, 6 mW per macro | 3% per rail | 0.303% | 0.311% | 0.392% (under 0.51% at 7.7 mW per macro) | 0.332% |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | no net above met4 | no net above met4 | no net above met4 | no net above met4 |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | (RTL) | 4.0 cycles per sample at 10 ns (25 Msps) | 4.0 cycles per sample |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | (RTL) | 4,096 cycles | 4,096 cycles |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) | 6 cycles, min = max | 6 cycles, min = max |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles, measured by the testbench (`lms` run) | (RTL) | 2 cycles | 2 cycles |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.7%, 98.5%; 28 of 30, 19 of 20 | (RTL) | the same RTL and results | the same RTL and results |
| Power on the workload, glitch power not counted | goal 94.0 / 95.0 / 95.0 mW | 79.76 mW, clock 5.46 mW, macros 46.86 mW (estimate) | 81.14 mW, clock 5.70 mW | 94.39 mW at 100 MHz, clock 7.34 mW, macros 48.20 mW (estimate; release 1.2: 100.29 mW) | 82.24 mW, clock 5.96 mW, macros 46.86 mW (estimate); target 82.0 mW **not met** |
| Models against flat timing, four port conditions | 5 ps + 1% | within +6.9 / -5.7 ps | within +9.7 / -6.7 ps | within +7.4 / -5.3 ps | within +9.7 / -6.4 ps |

Testbench figures come from the sign-off's bench check on the RTL, at 12.82 ns for the 78 MHz grade and
at 10 ns for the fast grade, and hold for every layout, whose netlists the sign-off proves equal to the
RTL and runs through the testbench.

Closed: the specification, the reference model, the RTL, the testbench, the four layouts and their full
sign-off from one clean release run (release 1.4, 404453f), the power recovery and its goals, the kit
update and its exact list check, the ECO with its own checks (banned cells, macro placement, cell moves)
and their planted faults, the fast grade with its own checks, goals and the recovery of release 1.3, the
compact derivative in its 3.483 mm² outline with its own checks (floorplan with the 2:1 shape and a
stretched-die fault, pins against the frozen layout with a planted layer change, banned cells, feed
points, scan shift, cells by unit), its die area and port skew goals and its utilisation band, the scan
enable figures of all four layouts with a measurement that fails on a bad input, the review rows C1 to
C4, the layout tool's own options and messages kept in `tools/`, the hand-off views of all four layouts
with shift-mode models compared with flat timing at four port conditions, and the hand-off notes
([hand-off notes](doc/integration.rst)). The four-state reset check runs on the RTL, which every layout
shares.

Open, and why:

- The compact layout misses three of its own targets after the attempts in its record: workload power
  82.24 mW against 82.0 mW, `core_clk` insertion 2.541 ns against 2.50 ns, and skew 0.314 ns against
  0.30 ns. Placing at a density of 0.70 took 1.1 mW; tighter synthesis, a denser placement and a smaller
  repair reserve did not help, and no tree setting moved the clock gates, behind which 90% of the flops
  sit, earlier in the tree. These are not sign-off goals of `spx_compact` and not in `signoff/pending`,
  since a failing goal leaves the level unsigned; the release goes on from the signed-off layout
  ([compact record](runs/compact.rst)).
- The scan enable window is the project's own measurement (`make scan-enable`): the sign-off holds
  `scan_en` constant in both modes and does not time its net (review row C1).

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
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the kit update check and its fault, the sign-off tool's lock, design, bench, coverage and mutant checks, the testbench at other filter lengths, the flow through placement with equivalence, early sign-off, the floorplan check, the unit count and the scan and four-state simulations, the fast grade through placement with its early sign-off, floorplan check and equivalence, and the compact derivative through placement with its early sign-off, equivalence, floorplan and pin checks and their faults |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place`, `make route`, `make gds` | Synthesis, placement, routing and the GDS of the frozen layout in `build/spx/` |
| `make kit-update`, `make impact`, `make eco`, `make eco-gds` | The updated kit files, the frozen layout timed with them, and the ECO layout in `build/spx-eco/` |
| `make fast-place`, `make fast` | The fast grade (`GRADE=fast`) through placement, and to the routed layout, its GDS, picture and timing, in `build/spx-fast/` |
| `make fast-classes` | The worst setup path of each class of the fast grade, placed and routed |
| `make compact-place`, `make compact`, `make compact-checks` | The compact derivative (`GRADE=compact`) through placement, to the routed layout, and its own checks, in `build/spx-compact/` |
| `make scan-enable`, `make scan-enable-bad` | The arrivals of `scan_en` at every SE and TE pin of each routed layout at ss and ff on its sign-off's parasitics, and the steady window around a capture edge; the same measurement on a bad input, which it must reject |
| `make signoff` | Rebuilds the four layouts from the RTL, signs off all four (`spx-base`, `spx-eco`, `spx-fast`, `spx_compact`) and runs the own checks: scan shift on all four netlists, four-state reset, final floorplan and outline, cells by unit, kit update, power feed points, banned cells, macro placement, ECO cell moves, the fast layout's macros, pins and outline against the frozen layout, the compact layout's die shape, pins and feed points, twiddle ROM |
| `make views` | The hand-off views of the four layouts, functional and shift models compared with flat timing at four port conditions, read back, and two planted view faults (after `make signoff`) |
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
| `flow/` | Tcl flow library with the block's setup, floorplan, grid, clock, ECO, kit, fast-grade and compact files, driven by make |
| `signoff/` | Sign-off configuration of `spx` with its three variants (`base`, `eco`, `fast`), the compact derivative's own configuration, the specification's limits of both levels, the IR feed points, and no pending list |
| `runs/` | Table of runs, a record of each run that decided something, the layout pictures (`final_layout.png`, `fast_layout.png` and `compact_layout.png`, written by the flow's picture step and copied here) and the sign-off figures |
| `tests/` | Generated testbench cases, scan and four-state benches, planted faults for the own checks |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
