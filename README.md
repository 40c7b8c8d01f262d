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

| Target (specification) | Limit | Frozen | ECO | Fast | Compact |
|---|---|---|---|---|---|
| Setup at ss, 1.60 V, 100 C (func, shift) | 78 MHz (12.82 ns); fast 100 MHz (10 ns) | +1.329, +22.03 ns | +1.168, +21.84 ns | +0.165, +21.76 ns | +0.271, +21.19 ns |
| Setup at tt / ff | no negative slack | +4.097 / +4.805 ns | +4.036 / +4.776 | +1.598 / +2.157 | +3.914 / +4.600 |
| Hold at ss / tt / ff, 50 ps uncertainty | no negative slack | +0.406 / +0.210 / +0.121 ns | +0.499 / +0.252 / +0.138 | +0.290 / +0.108 / +0.033 | +0.416 / +0.182 / +0.095 |
| Register clock | 39 MHz; fast 50 MHz | met | met | met | met |
| Core-side transfers during a core reset | held off with ready low, act once after it | `reset_window` run passes (RTL); ready falls 7.24 ns after `core_rst_n` at ss, not timed by sign-off | 7.47 ns | 6.93 ns | 5.93 ns |
| Kit | installed; updated for ECO and fast | installed | updated | updated | updated |
| Banned cells of the kit update | none on the updated kit | 2,502 (installed kit) | 0 | 0 | 0 |
| Outline, pins, pin order, macros | as frozen | die 3,039.68 x 1,534.08 um; every port net within 50 um of its pin | as frozen, tree too; largest move 5.94 um | as frozen | die 2,640.40 x 1,319.20 um; frozen pin edges, order, layers, shapes and macro plan |
| Die area | 4,650,000 to 4,676,000 um² | 4,663,112 um² | 4,663,112 | 4,663,112 | 3,483,216 (own goal 3.45 to 3.50 mm², 2:1) |
| Utilization | 46% | 45.55% | 45.59% | 46.03%, **not met** | 60.62% (own band 58 to 64%) |
| Logic cells | about 38,000 | 35,641 ([by unit](runs/sizing.rst)) | same netlist, cells swapped | 42,689 | 37,204 |
| `core_clk` insertion, skew, port skew at ss | fast goals 2.65, 0.408, 0.22 ns | 2.59, 0.379, 0.254 ns | 2.67, 0.412, 0.253 | 2.45, 0.395, 0.167 | 2.46, 0.299, 0.134 (own targets and goals 2.50, 0.30, 0.20: met) |
| Static IR drop, 6 mW a macro | 3% per rail | 0.300% | 0.309% | 0.391% | 0.327% |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Signal layers | met1 to met4 | none above met4 | none above | none above | none above |
| Throughput | 1 sample per 4 cycles | 4.0 cycles | (RTL) | 4.0 (25 Msps) | 4.0 |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles | (RTL) | 4,096 | 4,096 |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | (RTL) | 6, min = max | 6, min = max |
| LMS error to coefficients in use | at most 8 cycles | 2 cycles (`lms` run) | (RTL) | 2 | 2 |
| Coverage; mutants killed | 90% lines and branches; 26 of 30, 14 of 20 | 98.8%, 98.6%; 28 of 30, 18 of 20 | (RTL) | same RTL | same RTL |
| Workload power, no glitches | goal 94.0 / 95.0 / 95.0 mW; compact 82.0 | 79.65 mW (clock 5.46, macros 46.86) | 81.03 (clock 5.72) | 93.77 (clock 7.14, macros 48.20) | 81.95 (clock 5.70, macros 46.86), own goal met |
| Models against flat timing, four port conditions | 5 ps + 1% | +8.2 / -5.1 ps | +8.9 / -5.3 | +7.3 / -5.4 | +10.4 / -6.2 |

Figures: record runs in [`runs/signoff.csv`](runs/signoff.csv) and their reports, both modes, ss, tt
and ff, extracted parasitics. The frozen, ECO and fast figures come from the record runs of 15f2dcb,
whose layouts every later commit rebuilds byte for byte, and the compact figures from the record run of
fb82142 (flow of 9fce958). Views and `core_rst_n` delays come from `make views` and `make
reset-hold-off` on the same layouts ([reset hold-off record](runs/reset_hold_off.rst), [compact clock
tree record](runs/compact_clock.rst)). The release run of 1a9ab7c rebuilt all four layouts with the
same DEFs. Bench figures: the sign-off's bench check on the RTL, which it proves equal to each
netlist. SRAM figures are estimates.

## Status

**Release 1.7, commit 1a9ab7c** (RTL of 962bd46; later commits change documents and records only) is
signed off by one release run: `make signoff SIGNOFF_DEFS=--release` from a clean checkout with the
specification's limits beside it, an empty build folder and an empty HOME, which rebuilt every layout
from the RTL in 126 minutes and gave `SIGNOFF PASS spx-base` (31 passed), `SIGNOFF PASS spx-eco` (32),
`SIGNOFF PASS spx-fast` (32) and `SIGNOFF PASS spx_compact` (32), with every own check passing. `make
views` then passed 85 of 85 checks on each layout, and both planted view faults were caught. Every DEF
equals the record runs' layouts. Release 1.7 keeps the frozen, ECO and fast layouts of release 1.5 and
rebuilds the compact layout with a clock ECO stage on its routed layout: the level-1 trunk cell's long
branches get drivers of their own and the trunk below is sized, which brings its insertion to 2.465 ns
and its skew to 0.299 ns, both within the derivative's own targets of 2.50 and 0.30 ns, which the
compact sign-off holds as goals. No ECO or metal-change script became unneeded: the kit-update ECO runs
on the frozen layout of every commit since 15f2dcb, and the compact layout still uses the trunk and gate
steps of release 1.6. Earlier releases: [Releases](runs/runs.rst#releases).

## Open items

- The delay from `core_rst_n` to the masked ready outputs (at most 7.47 ns at ss) is reported by `make reset-hold-off`, not signed off: [hand-off notes](doc/integration.rst).
- Compact layout: skew 0.299 ns against its 0.30 ns target, a margin of 1 ps; the flow's own extraction reads the skew's two ends 0.10 ns closer than the sign-off does: [compact clock tree record](runs/compact_clock.rst).
- Compact layout: clock slew at tt 147.1 ps against the 150 ps limit, on one leaf that the early-leaf step delays: [compact clock tree record](runs/compact_clock.rst).
- Compact layout: the flow's own timing at ss reads -0.015 ns on one LMS coefficient path, where the sign-off gives no path under +0.271 ns: [compact clock tree record](runs/compact_clock.rst).
- Fast layout, target missed: utilization 46.03% (46%): [fast recovery](runs/fast_recovery.rst).
- Fast layout: thin margins, setup at ss +0.165 ns and hold at ff +0.033 ns: [reset hold-off record](runs/reset_hold_off.rst).
- Fast layout: the tree's depth moves with the placement, by up to 0.3 ns: [fast recovery](runs/fast_recovery.rst).
- The plan's RTL remedy for the product stage was built and not taken: [fast recovery](runs/fast_recovery.rst).
- `scan_en` window measured by `make scan-enable`, not by the sign-off: [hand-off notes](doc/integration.rst).
- LMS update latency measured in the `lms` run, not in `workload`: [verification](doc/verification.rst).
- SRAM timing and power are estimates from typical-only views: [hand-off notes](doc/integration.rst).
- Four mutants survive, none exposable at the ports: [verification](doc/verification.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model, bench, coverage, mutants, kit update, each grade to placement with its checks |
| `make signoff` | Rebuilds and signs off the four layouts; own checks |
| `make views` | Hand-off views, read back and compared with flat timing (after `make signoff`) |
| `make scan-enable` | `scan_en` arrivals and steady window |
| `make reset-hold-off` (`eco-`, `fast-`, `compact-`) | Delay from `core_rst_n` to the masked ready outputs of a layout |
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
