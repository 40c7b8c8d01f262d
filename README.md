# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC: it cancels the
transmit reference from the feedback-receiver observation with an 11-tap complex sign-error LMS
filter, streams the residual out on AXI4-Stream and reports the eight strongest spurs of every other
512-sample frame. `spx` is one flat sky130hd block: `core_clk` at 78 MHz, an AXI4-Lite slave on
`reg_clk` at half that rate, about 35,000 logic cells and seven SRAM macros. Four layouts are handed
over, each signed off at block level: **frozen** (78 MHz, installed kit; `spx-base`, variant `base`),
**ECO** (kit update by ECO on the frozen layout; `spx-eco`, variant `eco`), **fast** (100 MHz, updated
kit, frozen outline; `spx-fast`, variant `fast`) and **compact** (78 MHz, updated kit, an outline a
quarter smaller; own configuration `spx_compact`).

<img src="runs/final_layout.png" width="480" alt="Routed spx: two macro rows around the central logic band">

| Target (specification) | Limit | Frozen, 975e2b1 | ECO, 975e2b1 | Fast, 0918d8b | Compact, 8514b43 |
|---|---|---|---|---|---|
| Setup at ss, 1.60 V, 100 C (func, shift) | 78 MHz (12.82 ns); fast 100 MHz (10 ns) | +1.211, +21.88 ns | +0.969, +21.73 ns | +0.134, +21.49 ns | +0.270, +21.28 ns |
| Setup at tt / ff | no negative slack | +4.025 / +4.761 ns | +3.890 / +4.681 | +1.677 / +2.226 | +3.751 / +4.624 |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.456 / +0.186 / +0.089 ns | +0.610 / +0.273 / +0.150 | +0.489 / +0.207 / +0.108 | +0.460 / +0.187 / +0.084 |
| Register clock | 39 MHz; fast 50 MHz | met | met | met | met |
| Kit | installed; updated for ECO and fast | installed | updated | updated | updated |
| Banned cells of the kit update | none on the updated kit | 2,408 (installed kit) | 0 | 0 | 0 |
| Outline, pins, pin order, macros | as frozen | die 3,039.68 x 1,534.08 um | as frozen, tree too; largest move 8.16 um | as frozen | die 2,640.40 x 1,319.20 um; frozen pin edges, order, layers, shapes and macro plan |
| Die area | 4,650,000 to 4,676,000 um² | 4,663,112 um² | 4,663,112 | 4,663,112 | 3,483,216 (own goal 3.45 to 3.50 mm², 2:1) |
| Utilization | 46% | 45.56% | 45.60% | 46.04%, **not met** | 60.58% (own band 58 to 64%) |
| Logic cells | about 38,000 | 35,408 ([by unit](runs/sizing.rst)) | same netlist, cells swapped | 42,631 ([by unit](runs/speed_grade.rst)) | 37,042 ([by unit](runs/compact.rst)) |
| `core_clk` insertion, skew, port skew at ss | fast goals 2.65, 0.408, 0.22 ns | 2.40, 0.272, 0.175 ns | 2.50, 0.295, 0.156 | 2.59, 0.390, 0.096 | 2.54, 0.314, 0.144 (own targets 2.50, 0.30, 0.20: first two **not met**) |
| Static IR drop, 6 mW a macro | 3% per rail | 0.303% | 0.311% | 0.392% | 0.332% |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | none above met4 | none above | none above | none above |
| Throughput | 1 sample per 4 cycles | 4.0 cycles | (RTL) | 4.0 (25 Msps) | 4.0 |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles | (RTL) | 4,096 | 4,096 |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) | 6, min = max | 6, min = max |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles (`lms` run) | (RTL) | 2 | 2 |
| Coverage; mutants killed | 90% lines and branches; 26 of 30, 14 of 20 | 98.7%, 98.5%; 28 of 30, 19 of 20 | (RTL) | same RTL | same RTL |
| Workload power, no glitches | goal 94.0 / 95.0 / 95.0 mW; compact 82.0 | 79.76 mW (clock 5.46, macros 46.86) | 81.14 (clock 5.70) | 94.39 (clock 7.34, macros 48.20) | 82.24 (clock 5.96, macros 46.86), **not met** |
| Models against flat timing, four port conditions | 5 ps + 1% | +6.9 / -5.7 ps | +9.7 / -6.7 | +7.4 / -5.3 | +9.7 / -6.4 |

Figures: record runs in [`runs/signoff.csv`](runs/signoff.csv) and their reports, both modes, ss, tt
and ff, extracted parasitics (compact: sign-off at d824d25 of the layout of 8514b43). Bench figures:
the sign-off's bench check on the RTL, which it proves equal to each netlist. SRAM figures are
estimates.

## Status

**Release 1.4 is commit 404453f.** Its release run (`make signoff SIGNOFF_DEFS=--release`, clean
checkout, empty HOME, 118 minutes) rebuilt the four layouts from the RTL, byte-equal to the record
runs, and ended `SIGNOFF PASS spx-base` (31 passed), `SIGNOFF PASS spx-eco` (32), `SIGNOFF PASS
spx-fast` (32) and `SIGNOFF PASS spx_compact` (32), every own check passing; `make views` then passed
85 of 85 checks on each layout. RTL freeze: 903aa49 (`TAPS` = 11). Releases 1.2 to 1.4 change no RTL;
commits after 404453f change documents only. Earlier releases: [Releases](runs/runs.rst#releases).

## Open items

- Compact layout, targets missed: power 82.24 mW (82.0), insertion 2.541 ns (2.50), skew 0.314 ns (0.30): [compact record](runs/compact.rst).
- Fast layout, target missed: utilization 46.04% (46%): [fast recovery](runs/fast_recovery.rst).
- Fast layout: setup at ss +0.134 ns (+0.509 at release 1.2): [fast recovery](runs/fast_recovery.rst).
- Fast layout: the tree's depth moves with the placement, by up to 0.3 ns: [fast recovery](runs/fast_recovery.rst).
- The plan's RTL remedy for the product stage was built and not taken: [fast recovery](runs/fast_recovery.rst).
- `scan_en` window measured by `make scan-enable`, not by the sign-off: [hand-off notes](doc/integration.rst).
- LMS update latency measured in the `lms` run, not in `workload`: [verification](doc/verification.rst).
- SRAM timing and power are estimates from typical-only views: [hand-off notes](doc/integration.rst).
- Three mutants survive: [verification](doc/verification.rst).
- Three port nets of 290 to 330 um in the 78 MHz layouts: [speed grade record](runs/speed_grade.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model, bench, coverage, mutants, kit update, each grade to placement with its checks |
| `make signoff` | Rebuilds and signs off the four layouts; own checks |
| `make views` | Hand-off views, read back and compared with flat timing (after `make signoff`) |
| `make scan-enable` | `scan_en` arrivals and steady window |
| `make synth`, `place`, `route`, `gds` | The frozen layout, in `build/spx/` |
| `make kit-update`, `impact`, `eco`, `eco-gds` | Updated kit, ECO layout, in `build/spx-eco/` |
| `make fast-place`, `fast`, `fast-classes` | The fast layout, in `build/spx-fast/` |
| `make compact-place`, `compact`, `compact-checks` | The compact layout, in `build/spx-compact/` |
| `make cases`, `paths`, `taps`, `unit-sizes` | Bench cases, worst paths, other `TAPS`, cells by unit |

It needs the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), OpenROAD and its
flow scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3.11 with NumPy and pytest, and the machine's
`signoff` command, the project's sign-off: only its SIGNOFF PASS counts. The team's tools are named in
`tools/README.rst`.

Folders: `doc/` plan, interface, review, verification, hand-off notes; `rtl/`; `model/` reference
model; `tb/`, `tests/` testbench, cases, faults; `constraints/` SDC by mode; `flow/`; `signoff/`;
`runs/` run records and pictures; `tools/` all that names the team's tools.
