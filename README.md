# Burford-SPX

Burford-SPX is the transmit spur extractor of a satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an 11-tap complex sign-error LMS filter, streams the residual out on AXI4-Stream,
and transforms every other 512-sample residual frame to report the eight strongest spurs above a
threshold. It is one flat sky130hd block, `spx`, at 78 MHz: about 37,000 logic cells and seven
SRAM macros, with an AXI4-Lite register slave on a divided clock.

<img src="runs/final_layout.png" width="560" alt="Routed spx: two macro rows around the central logic band">

## Status

RTL freeze: the RTL is frozen at commit ad70dec (`TAPS` = 11). A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The first full pass (RTL of ad70dec, flow of 364932a) reached a routed GDS, and the sign-off tool ran
every check in both modes, `func` and `shift`, at the ss, tt and ff corners with extracted
parasitics. The frozen design is **signed off**: the whole run ended in `SIGNOFF PASS spx-base: 29
passed` (the record run, which wrote `runs/signoff.csv`). The run record is
[first full pass](runs/first_full_pass.rst). The SRAMs have typical-only views, so their timing and
power figures are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 78 MHz (12.82 ns) | setup +0.816 ns, TNS 0 (func); +21.97 ns (shift) | first full pass |
| Hold at ss and ff, 50 ps uncertainty | no negative slack | +0.437 ns (ss), +0.076 ns (ff) | first full pass |
| Setup reserve for the kit update on macro read paths | 0.3 ns | +3.38 ns worst macro read path (estimate) | first full pass |
| Logic cells | about 38,000 | 37,343 at TAPS = 11 | first full pass, [sizing](runs/sizing.rst) |
| Utilization, 2:1, long side east-west | 46% | 45.9%, die 3,039.7 x 1,534.1 um | first full pass |
| Static IR drop, fed at the west and east met5 strap ends | 3% per rail | 0.376% vccd1, 0.374% vssd1 | first full pass |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 | first full pass |
| Signal layers | met1 to met4 | no net above met4 | first full pass |
| Throughput | 1 sample per 4 cycles | 4.0 cycles per sample | [testbench](doc/verification.rst), workload run |
| Spectrum rate | 1 per 4,096 cycles | 4,096 cycles per spectrum | testbench, workload run |
| Observation to residual latency | at most 10 cycles, fixed | 6 cycles, min = max | testbench, workload run |
| LMS error to coefficients | within 8 cycles | 2 cycles, by design and RTL assertion | plan, *Canceller* |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.8%, 98.6%; 27 of 30, 19 of 20 | sign-off tool |
| Power on the workload | (figure only) | 99.6 mW, of which macros 60.6 mW (estimate) | first full pass |

Closed: the specification, the reference model, the RTL at full size, the testbench, the flow to a
routed GDS, the full sign-off run in both modes, the scan shift and four-state simulations, and
coverage and mutants in CI. Open: the kit-update ECO and its sign-off, and the hand-off views (LEF,
Liberty, SPEF, SDC), which the Makefile does not build yet.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (the test command that CI runs): model unit tests, generated files against their generators, the sign-off tool's lock, design, bench and mutant checks, and the flow through placement with equivalence, early sign-off and the floorplan check |
| `make cases` | Regenerates the testbench's stimulus and expected outputs from the reference model |
| `make synth`, `make place`, `make route`, `make gds` | Synthesis, placement, routing and the GDS of `spx` in `build/spx/` |
| `make signoff` | Rebuilds from the RTL to the GDS and runs the sign-off tool, the scan shift simulation on the final netlist and the four-state reset simulation |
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
