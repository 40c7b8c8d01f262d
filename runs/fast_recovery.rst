Fast grade power and area recovery
==================================

The recovery for release 1.3 lowers the power and the area of the fast layout (``spx-fast``, 10.00 ns on the updated
kit) at their causes, and keeps every release 1.2 target of all three layouts. No RTL changed: the RTL
freeze stays at 903aa49, and ``spx-base`` and ``spx-eco`` rebuild byte-equal (netlist, frozen DEF and
ECO DEF compared with release 1.2). Figures marked "release 1.2" come from the release 1.2 run of
50c9b8d, whose fast layout equals that of the record run of a3a18d5; figures marked "recovered"
come from the record run of the fast layout at commit 0918d8b (``make fast-signoff-verdict
SIGNOFF_DEFS=--record``, figures in runs/signoff.csv). Power is the sign-off's ``power_mw`` on the workload at tt with the SRAM
allowance of 6 mW each; activity comes from a run without cell delays, so glitches are not counted, and
the SRAM figures are estimates from typical-only views.

.. image:: fast_layout.png
   :width: 700
   :alt: The routed fast layout of 0918d8b (the flow's picture step)

The routed fast layout of 0918d8b (the flow's picture step): the frozen macro rows and pins, with a
denser central logic band than the 78 MHz layouts.

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - Recovered (0918d8b)
   * - Workload power (``power_mw``)
     - 100.29 mW
     - at most 95.0 mW
     - 94.39 mW, met
   * - Utilisation of the frozen core
     - 46.91%
     - at most 46.0%
     - 46.04%, **not met** (below)
   * - ``core_clk`` insertion at ss (``clock_latency_ns``)
     - 3.02 ns
     - at most 2.65 ns
     - 2.59 ns, met
   * - Port skew
     - 0.280 ns
     - at most 0.22 ns
     - 0.096 ns, met
   * - Skew
     - 0.408 ns
     - no worse
     - 0.390 ns, met
   * - Setup at ss, ``func``, 10.00 ns
     - +0.509 ns
     - not negative, every corner and mode, hold too
     - +0.134 ns; hold +0.108 ns at ff, met

Diagnosis
---------

Everything in this section was read from the release 1.2 fast layout: its stage logs and reports, its
stage databases, and the sign-off's per-instance power table, by ``scripts/buffer_origins.py`` and
``scripts/power_groups.py``, for example::

   python3 scripts/buffer_origins.py --build build/spx-fast \
       --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
       --instances build/signoff/fast/power/instances.tsv

``buffer_origins.py`` gives each buffer and inverter of the final layout the step that inserted it, from
the first stage database that holds it and the name that the step gave it. Standard cells drew
52.1 mW against 32.9 mW at 78 MHz; the clock ratio alone gives 42.2 mW.

.. list-table:: Buffers and inverters of the release 1.2 fast layout by origin
   :header-rows: 1

   * - Origin
     - Cells
     - um2
     - mW
   * - Synthesis
     - 2,381
     - 10,664
     - 2.35
   * - Placement: port buffers
     - 272
     - 1,769
     - 0.21
   * - Placement: design repair (slew, capacitance, fanout)
     - 51
     - 318
     - 0.02
   * - Placement: timing-driven placement's buffering
     - 3,072
     - 19,446
     - 6.35
   * - Clock tree
     - 595
     - 9,114
     - 7.51
   * - After the tree: setup repair (buffers and rebuilt logic)
     - 3,359
     - 20,497
     - 3.54
   * - After the tree and on global routes: design repair
     - 35
     - 396
     - 0.02
   * - Global routes: setup repair
     - 1,504
     - 7,206
     - 1.95
   * - Hold repair
     - 209
     - 1,116
     - 0.02
   * - Antenna repair (repeaters and open-output loads)
     - 197
     - 1,141
     - 0.06
   * - All
     - 11,675
     - 71,666
     - 22.02

Standard cells grew from 408,907 um2 at the floorplan to 434,982 at placement, 465,184 after the tree
and 477,300 on the routed layout; at 78 MHz the same steps took 373,919 to 415,437 um2.

**Scan enable.** ``scan_en`` heads 1,950 buffers, 1,679 of them from setup repair after the tree
(``Nets at the head`` table of the report). The flow leaves scan enable free, so that repair builds its
tree and pads the shift paths for hold, and gave it the west stream's budget of 5.8 ns: against the
10 ns core clock that leaves 3.8 ns to reach 5,509 flops and the test enables of 79 clock gates. The
setup repair after the tree began at its worst endpoint on a clock gate's test enable::

   [INFO RSZ-0094] Found 2004 endpoints with setup violations.
        0 |  0 |  0 |  0 | 0 |  0 | +0.0% | -1.267 | -314.4 | 2004 | u_peak.u_search_gate.u_cell/SCE

Sign-off holds scan enable constant in both modes, and in ``shift`` the test ports have a 10 ns budget
in a 50 ns cycle, so no limit asks for this. Fix: the fast grade gives scan enable the whole core period
in the flow (input delay 0). Expected: the 1,950 buffers (13,318 um2) down to a fanout tree, with no
power change, since the net never switches on the workload, and the clock gates no longer pulled deeper
(below).

**Setup repair and its reserve.** After the tree the repair resized 26,265 cells (18,436 up) and put in
4,358 buffers while taking out 2,543; on global routes the router's setup repair resized 7,614 more, and
its log reports that before detailed routing it sizes all cells together, most of them on paths that
met (the line is among the tools' log excerpts). It aimed at a margin of 0.30 ns, which the 78 MHz grade keeps as the reserve for the kit update's wire
capacitance; the fast grade is built on the updated kit, so nothing asks for that reserve, and the
flow's routed timing reads 0.18 to 0.25 ns below the sign-off's. Fix: margin 0.15 ns (what detailed
routing takes from the product stage, below) and repair of failing paths alone
(``setup_repair_scope failing``), with a full repair only where a path stays 0.05 ns short. Expected: most of
the 3,359 + 1,504 repair cells and their 5.5 mW of switching.

**Placement spread.** The timing-driven placement's buffering (3,072 cells, 6.35 mW) is the largest
class, and most of a repair buffer's power is the switching of the data wire that it drives (8.43 of
the 9.59 mW of ``rebuffer`` cells). At a density of 0.50 the placer spreads the filter and the LMS
over more of the core than the cells need (cells fill 16% of the free area). Fix: density 0.60.
Expected: shorter data wires everywhere; run 13 against run 3 below measured 7.7% less placed wire
length and 2.7 mW.

**Crosstalk and hold.** Repair reported nets that neighbours could flip (21 at placement,
1 after the tree, 32 on global routes); all design repair together put in 86 cells (714 um2, 0.04 mW),
so repair against crosstalk is not a cause here. Hold repair put in 209 cells (0.02 mW).

**Synthesis.** Synthesis at 10 ns built 43,117 cells (42,631 logic) against 35,664 at 12.82 ns. A
synthesis of the same RTL at 12.82 ns on the updated kit (``make GRADE=fast CORE_PERIOD=12.82
BUILD=... synth``) built 37,578 cells (1,969,995 um2 with the macros): the kit's ban of the drive-1
buffers and inverters and its raised wire capacitance account for 1,914 cells and 14.1k um2, and the
10 ns clock for 5,539 cells and 20.9k um2. The growth sits in the loop's and the FFT's units
(``u_fir`` +4,563, ``u_lms`` +1,495, ``u_fft`` +806, ``u_power`` +144, ``u_peak`` +111); the units
with margin did not grow (``u_regs`` +27, ``u_spur_out`` +4, ``u_control`` -8). The synthesis
estimate shows the structures: the 16 x 16 products are radix-4 sums of products
built for speed at both periods, 4,797 against 4,661 um2 each (+2.9%); the bank-sum adders are 34-bit
sums of two rows for speed at 10 ns against 33-bit shifts at 12.82 ns (1,064 against 1,028 um2).
The latest path at 10 ns runs from ``u_control.slot_phase[3]`` through the operand selects (a fan-out
of 352 select pins) into a product: the multiplier's inputs arrive at 3.05 ns of 9.44 ns. With the
plan's remedy, registered copies of the selects beside each multiplier (built in a scratch copy of the
RTL only), they arrive at 1.63 ns, the multipliers map to 4,653 um2 (-3%), and synthesis builds 41,972
cells (-1,145, -6.3k um2). Synthesis settings read the same way: synthesis for power 42,442 cells
(+0.6k um2), at high effort 42,436 (-2.8k um2), for area 42,356 (-3.1k um2), and for power
with the workload's port activity 44,182 cells (+9.1k um2, the clock missed by 0.09 ns in its own
estimate). So the growth buys the speed of the loop's stages, which cannot be split, and no option or
the remedy takes more than 1.5% of the cell area back; synthesis stays as released.

**Clock tree.** The tree builder spends skew on timing. With scan enable at 5.8 ns the worst endpoints
after the tree were the clock gates' test enables, and the gates sat at levels 6 to 10 of a 12-level
tree behind chains of single-fanout buffers at levels 5 to 8 (mean fanout 1.2 to 2.6), against levels
4 to 6 at 78 MHz. A probe run with the port nets not held (as in the first fast layout) built 11 levels
and 2.44 to 2.63 ns of insertion, against 12 levels and 2.80 to 2.91 ns with them held: with its net
held, scan enable starts from a buffer at its north pin, so the held port nets made the gates' test
enables later still. With scan enable at the whole period (run 1 below) the tree came out at 11 levels
and 2.33 to 2.54 ns, and the sign-off read 2.545 ns of insertion and 0.218 ns of port skew. Two
further causes showed in the later runs, with the denser placement: the gated branches that begin
with drive-2 cells gained up to 0.25 ns from the builder's estimate to the global routes (a ``u_lms``
branch under an ``inv_2`` +0.22 ns, an ungated west leaf -0.04 ns); and the register tree's delay at the
``reg_clk`` port overshot the core tree by up to 0.10 ns, and the sign-off's insertion is the later of
the two trees' means. Fixes: no drive-2 cells in the tree, the register tree never later than the core
tree, and one buffer on each leaf net that arrives more than 0.15 ns before the mean on global routes.

**The class table at output ports.** The class script read ``res_tdata[15]`` 0.24 ns below the sign-off.
On the same parasitics, ``res_tdata[21]`` read +0.528 in the class script and +0.730 ns at sign-off, with
every register-to-register class equal. The layout timer takes an output budget's reference register
(``-reference_pin``) at its early clock arrival for setup (2.386 against 2.637 ns late) with
reconvergence credit for the trunk alone (+0.050 ns); the sign-off timer takes its late arrival. Fix in
the class script (79590e2): each output's setup budget is set against the reference register's late
arrival, with the capture at the port. It then reads +0.729 and ``scan_out[3]`` +0.739 ns, as the
sign-off does.

Runs
----

Every run below started from the same synthesized netlist (no synthesis setting changed) and was
judged at placement or global route, and the routed ones with the sign-off's power, slack and clock
checks (``--only`` with their own ``--out``). Runs that change the RTL used a scratch copy of it with
the product stage's selects registered; no RTL change was committed. Placement, tree and repair
results repeat exactly at the pinned eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (all later runs keep the earlier ones unless stated)
     - Result
   * - 1
     - Scan enable at the whole period; setup margin 0.10 ns
     - 97.28 mW, 46.22%; setup +0.287, hold +0.097 ns; insertion 2.545, skew 0.399, port skew 0.218 ns
   * - 2
     - Slack given back for area and power recovery on global routes
     - Recovery changed no cell; the placement moved and the tree came out at 2.58 to 2.77 ns. Dropped
   * - 3
     - Setup repair of failing paths alone
     - 96.34 mW, 46.14%; +0.173, +0.114; 2.539, 0.408, 0.238
   * - 4
     - Placement and repair priced on random inputs
     - A ready input to its clock gate missed by 0.40 ns after the tree, -0.27 ns on global routes.
       Stopped before detailed routing
   * - 5
     - Placement and repair priced on the workload's port activity from the RTL bench
     - Routed at -0.38 ns in the flow with a deeper tree (2.98 ns mean). Dropped
   * - 6, 7
     - Synthesis for power with the workload's activity; synthesis at high effort
     - Above (Synthesis); 7 missed by 0.52 ns after the tree and stopped
   * - 8, 9
     - The product stage's selects registered (scratch RTL); 9 adds a full repair where a path stays
       short and turns the crosstalk cures off
     - 8: the spur ready path -0.31 ns after the tree, stopped. 9: port nets 90 to 165 um long at the
       final check, since repair's cell moves had drawn port buffers away from their pins; again with
       the cures on, the ready inputs -0.29 ns on global routes, stopped
   * - 10, 11
     - Run 3 with 9's changes; run 3 at density 0.60
     - Both failed the port-net check for the same reason. 11: wire length -7.7%, placement area
       -5.4k um2
   * - 12
     - The ready inputs' clock gates moved to their pins
     - The east gate's enable, which also comes from the core, missed by 3.4 ns at placement. Dropped
   * - 13
     - Run 11 with port buffers locked once legal, far output buffers moved to their pins, and a full
       repair where a path stays short
     - **93.66 mW, 45.96%**; +0.103, +0.100; insertion 2.689 (``reg_clk`` 0.085 ns after
       ``core_clk``), skew 0.493, port skew 0.288
   * - 14
     - Run 13 with the selects registered
     - 93.50 mW, 45.87%; its placement gave a tree of 2.83 ns mean in the flow. Not taken further
   * - 15
     - Run 13 with a non-default rule on every tree level
     - +0.107, +0.116; insertion 2.678, skew 0.498, port skew 0.287: no gain
   * - 16
     - Run 15 at density 0.55
     - The reset synchroniser's fan-out missed by 0.98 ns at placement, tree at 2.86 ns. Dropped
   * - 17
     - Run 15 without drive-2 tree cells, register tree never later than the core tree
     - 94.57 mW, 46.02%; -0.007 ns on two product endpoints; +0.115; 2.624, 0.414, 0.218
   * - 18
     - Run 17 with the selects registered
     - Tree at 2.93 ns mean. Dropped
   * - 19, 20
     - Run 17 without the non-default rule; 20 with setup margin 0.15 ns
     - 20: 94.12 mW, 46.01%; +0.083, +0.120; 2.578, 0.421, 0.185
   * - 21
     - Run 20 with early leaves delayed and antenna repair by diodes alone
     - 1,590 diodes, 46.09%. Antenna repair left as it was
   * - 22
     - Run 20 with early leaves delayed (``clkbuf_4`` to ``clkbuf_16`` by load)
     - 46.03%; +0.104, +0.093; 2.587, 0.382, 0.087; clock slew 207 ps at tt on eight pins behind the
       ``clkbuf_4`` delays, over the 150 ps limit
   * - 23, 24
     - Run 13 with early leaves and the register tree never later; 24 with the full repair only below
       -0.05 ns
     - 23: a full repair at -0.001 ns took it to 46.15%. 24: 93.70 mW, 45.99%; +0.060, +0.104;
       2.607, 0.496, 0.234; 301 hold buffers for a register tree 0.108 ns early
   * - 25
     - Run 26's settings with the selects registered
     - Tree at 2.94 ns mean. Dropped
   * - 26
     - Run 22 with the delays at ``clkbuf_8`` and ``clkbuf_16`` and the full repair below -0.05 ns
     - **94.39 mW, 46.04%; +0.134, +0.108; 2.590, 0.390, 0.096; clock slew 134 ps. Taken**

Run 26 is the committed flow (01e966e); ``make fast`` rebuilt it byte-equal in ``build/spx-fast``.

Where the utilisation stands
----------------------------

The utilisation target was met by runs 13 and 24 (45.96 and 45.99%) and by run 14 (45.87%), and each
of those missed the tree's targets: their trees, built with the drive-2 cells, read 0.49 to 0.50 ns of
skew and 0.23 to 0.29 ns of port skew, and every placement of the RTL with the selects registered
(runs 14, 18 and 25) gave a tree 0.13 to 0.27 ns later in mean arrival than the same settings on the
released RTL. The tree without drive-2 cells meets
every clock target, and the setup repair on global routes then sizes up 1,403 cells (+2.5k um2)
of the product stage, which reaches the global routes about 0.2 ns short with the launching slot-phase
registers 0.17 ns later than the product registers. The best layout that meets the other targets fills
46.04% of the core. The target stays open, listed in the README's open items and here; it is not in
``signoff/pending``, since the sign-off takes only rows that name one of its own checks and stopped the
release run of ac5ea4d on the fast layout with an error on this row (below, Release run). The fast floorplan
check holds 46.05%, and fails on the release 1.2 layout::

   FAIL utilisation: 46.91% of the core (cells, taps and macros, no fillers or decaps), allowed 40.00 to 46.05%

Before and after
----------------

Release 1.2 against the recovered layout, both from record runs of the whole sign-off (0918d8b: SIGNOFF
PASS spx-fast, 31 passed, with the four new goals). Power by class and unit from
``scripts/power_groups.py``, buffers and cells from ``scripts/buffer_origins.py``.

.. list-table:: Power by class on the workload (mW)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Recovered (0918d8b)
   * - SRAMs, Liberty power
     - 6.21
     - 6.20
   * - SRAM allowance, 6 mW each
     - 42.00
     - 42.00
   * - Flops with enable multiplexer
     - 1.16
     - 1.14
   * - Other flops
     - 10.41
     - 10.14
   * - Clock gates
     - 0.35
     - 0.36
   * - Clock tree
     - 7.51
     - 6.98
   * - Repair buffers (``rebuffer``)
     - 9.59
     - 7.01
   * - Other buffers
     - 4.92
     - 2.93
   * - Other logic
     - 18.14
     - 17.63
   * - Standard cells
     - 52.08
     - 46.19
   * - Total (``power_mw``)
     - 100.29
     - 94.39

.. list-table:: Standard-cell power by unit (mW); unnamed cells go to the unit of the register that they feed
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Recovered (0918d8b)
   * - ``u_fir``
     - 27.05
     - 22.51
   * - ``u_fft``
     - 8.21
     - 7.80
   * - ``u_lms``
     - 7.65
     - 6.98
   * - ``u_delay_buffer``
     - 1.79
     - 1.73
   * - ports and top
     - 1.51
     - 1.47
   * - ``u_power``
     - 1.35
     - 1.34
   * - ``u_control``
     - 1.05
     - 1.03
   * - ``u_input``
     - 0.79
     - 0.76
   * - ``u_peak``
     - 0.79
     - 0.72
   * - ``u_regs``
     - 0.74
     - 0.79
   * - ``u_residual_out``
     - 0.48
     - 0.36
   * - ``u_correlator``
     - 0.29
     - 0.37
   * - ``u_spur_out``
     - 0.21
     - 0.20
   * - reset synchronizers
     - 0.17
     - 0.13

.. list-table:: Buffers and inverters by origin: cells / um2 / mW
   :header-rows: 1

   * - Origin
     - Release 1.2
     - Recovered (0918d8b)
   * - Synthesis
     - 2,381 / 10,664 / 2.35
     - 2,947 / 12,117 / 2.49
   * - Placement: port buffers
     - 272 / 1,769 / 0.21
     - 273 / 1,441 / 0.14
   * - Placement: design repair
     - 51 / 318 / 0.02
     - 115 / 779 / 0.19
   * - Placement: timing-driven placement
     - 3,072 / 19,446 / 6.35
     - 3,689 / 20,908 / 7.01
   * - Clock tree, register-clock delay, early-leaf delays
     - 595 / 9,114 / 7.51
     - 587 / 8,538 / 6.98
   * - After the tree: setup repair
     - 3,359 / 20,497 / 3.54
     - 0 / 0 / 0
   * - Design repair after placement
     - 35 / 396 / 0.02
     - 39 / 315 / 0.04
   * - Global routes: setup repair
     - 1,504 / 7,206 / 1.95
     - 0 / 0 / 0
   * - Hold repair
     - 209 / 1,116 / 0.02
     - 49 / 393 / 0.02
   * - Antenna repair
     - 197 / 1,141 / 0.06
     - 163 / 887 / 0.05
   * - All
     - 11,675 / 71,666 / 22.02
     - 7,862 / 45,379 / 16.92

With scan enable at the whole period its tree is 408 buffers (2,152 um2), from design repair at
placement and the timing-driven placement, against 1,950. Setup repair now changes cell sizes only:
after the tree and on global routes it put in no buffer. The synthesis buffers are the same 3,651
cells; fewer of them were taken out by the timing-driven placement.

.. list-table:: Standard cells of the final layout by unit, cells and um2 (taps, fillers, decaps and diodes left out)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Recovered (0918d8b)
   * - ``u_fir``
     - 20,341 / 163,038
     - 16,050 / 138,563
   * - ``u_lms``
     - 15,003 / 122,659
     - 14,201 / 116,201
   * - ``u_fft``
     - 6,004 / 56,971
     - 5,802 / 54,709
   * - ``u_regs``
     - 2,770 / 29,010
     - 2,652 / 27,889
   * - ``u_peak``
     - 2,616 / 24,885
     - 2,443 / 23,499
   * - ``u_power``
     - 1,911 / 21,900
     - 1,739 / 20,770
   * - ``u_spur_out``
     - 941 / 15,357
     - 868 / 14,891
   * - ``u_correlator``
     - 1,081 / 13,420
     - 965 / 12,658
   * - ``u_delay_buffer``
     - 821 / 9,950
     - 743 / 9,235
   * - ports and top
     - 1,033 / 6,620
     - 1,033 / 6,608
   * - ``u_control``
     - 528 / 5,528
     - 459 / 4,897
   * - ``u_residual_out``
     - 229 / 4,292
     - 171 / 3,906
   * - ``u_input``
     - 213 / 2,771
     - 227 / 2,766
   * - reset synchronizers
     - 46 / 616
     - 33 / 500

The synthesized netlist is the release 1.2 one (42,631 logic cells, by unit in run record *Speed
grade*); the cells above go where the power and the area went.

.. list-table:: Layout and clocks
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Recovered (0918d8b)
   * - Cell area (sign-off ``cell_area_um2``)
     - 477,300 um2
     - 437,343 um2
   * - Utilisation of the frozen core
     - 46.91%
     - 46.04%
   * - Wire length
     - 2,696,803 um
     - 2,420,433 um
   * - ``core_clk`` insertion at ss (mean)
     - 3.02 ns
     - 2.59 ns
   * - ``reg_clk`` mean arrival at ss
     - 2.98 ns
     - 2.52 ns
   * - Skew, ``core_clk`` at ss
     - 0.408 ns
     - 0.390 ns
   * - Port skew
     - 0.280 ns
     - 0.096 ns
   * - Clock slew at registers, tt
     - 123 ps
     - 134 ps
   * - Clock power
     - 7.86 mW
     - 7.34 mW
   * - Static IR drop, 6 mW per macro
     - 0.421%
     - 0.392%

.. list-table:: Setup and hold slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Release 1.2 setup / hold
     - 0918d8b setup / hold
   * - ``func`` ss
     - +0.509 / +0.357
     - +0.134 / +0.489
   * - ``func`` tt
     - +1.811 / +0.180
     - +1.677 / +0.207
   * - ``func`` ff
     - +2.280 / +0.096
     - +2.226 / +0.108
   * - ``shift`` ss
     - +22.109 / +0.357
     - +21.492 / +0.489
   * - ``shift`` tt
     - +23.112 / +0.180
     - +22.833 / +0.207
   * - ``shift`` ff
     - +23.492 / +0.096
     - +23.353 / +0.108

Worst setup path of each class on the recovered layout at ss, by the class script on the record
run's parasitics (``make fast-classes`` target ``6_final.classes.signoff.txt``), the first twenty
classes::

   class                          endpoints  slack_ns  worst path
   loop t+4..7: products                704     0.132  u_control.slot_phase[3]$_DFF_PP0_/Q -> u_fir.product[0][27]$_DFF_P_/D
   loop t+5..8: bank sums               588     0.173  u_control.slot_phase[4]$_DFF_PP0_/Q -> u_fir.bank_carry[57]$_DFF_PP0_/D
   loop t+2: LMS step                  1452     0.210  u_fir.res_data[15]$_DFFE_PP_/Q -> u_lms.step_re[8][24]$_DFF_P_/D
   FFT butterfly and control           1345     0.279  u_fft.operand_b_3[8]$_DFF_P_/Q -> u_fft.product_ri[28]$_DFF_P_/D
   clock gate enables                    79     0.281  res_tready -> u_residual_out.u_east_gate.u_cell/GATE
   delay buffer                         324     0.413  u_input.obs_history[1]$_DFF_PP0_/Q -> u_delay_buffer.filter_address[9]$_DFF_PP1_/D
   loop t+1: residual                    64     0.418  u_fir.parity$_DFFE_PP0P_/Q -> u_fir.res_data[14]$_DFFE_PP_/D
   loop t+3: coefficients              1405     0.430  u_lms.step_re[3][0]$_DFF_P_/Q -> u_lms.coef_re[3][20]$_SDFF_PP0_/D
   power pass                           821     0.459  u_power.square_in[1]$_DFFE_PP_/Q -> u_power.square[29]$_DFF_P_/D
   correlator                           610     0.511  u_correlator.sample_first$_DFFE_PP_/Q -> u_correlator.sum_re[16]$_DFFE_PP_/D
   scan ports                            16     0.614  u_fft.u_fft_ram0_1.read_data[0]$_DFFE_PP_/Q -> scan_out[3]
   peak search                          894     0.622  u_regs.cfg_thr_exp[0]$_SDFFE_PP0P_/Q -> u_peak.threshold[20]$_DFFE_PP_/D
   ready inputs                          10     0.639  spur_ready -> u_spur_out.next_rank[2]$_DFFE_PP0P_/D
   east outputs                          98     0.685  u_residual_out.res_tdata[22]$_DFF_P_/Q -> res_tdata[22]
   west inputs                           58     0.981  obs_valid -> u_input.obs_valid_q$_DFF_PP0_/D
   register interface ports             523     1.193  s_axil_araddr[5] -> u_regs.s_axil_rdata[6]$_DFFE_PP0P_/D
   macro inputs                         329     1.216  u_input.run_q$_DFF_PP0_/Q -> u_delay_buffer.u_delay_ram1.u_macro/addr0[5]
   macro read data                      224     1.491  u_fft.u_fft_ram1_1.u_macro/dout1[3] -> u_fft.u_fft_ram1_1.read_data[3]$_DFFE_PP_/D
   control                              192     1.587  u_core_reset_sync.stages[1]$_DFF_PN0_/Q -> u_control.drop_counts[32]$_SDFF_PP0_/D
   reset recovery                       988     2.175  u_core_reset_sync.stages[1]$_DFF_PN0_/Q -> u_fir.sample[0][13]$_DFF_PP0_/RESET_B

Setup at ss is what the recovery spent: the repair now stops at its 0.15 ns margin in the flow's
reading, which sign-off reads about 0.2 ns better, and the product stage is again the worst class.

Views
-----

``make views`` built and read back the views of all three layouts (85 of 85 checks each, both planted
view faults caught). The fast layout's functional models differ from flat timing by at most +7.4 ps
(late clock-to-output of ``s_axil_rdata[11]`` at ss, 0.05 ns and 50 fF) and -5.3 ps, against release
1.2's +7.3 and -6.4 ps; the figures read from the models are in the hand-off notes.

Release run
-----------

The first release run, of commit ac5ea4d from a clean checkout with an empty HOME (``make signoff
SIGNOFF_DEFS=--release``), ended ``SIGNOFF PASS spx-base`` (31 passed) and ``SIGNOFF PASS spx-eco`` (32
passed) with every own check passing, and stopped on the fast layout before any check ran::

   SIGNOFF ERROR: signoff/pending: spx-fast:utilisation must name one check of this configuration (lock, ...)

The row was the project's own utilisation target, which the sign-off does not judge. It was taken out of
``signoff/pending`` (the list is empty again, as in release 1.2); the miss is listed in the README's open
items and above. The release run was then made again from a clean checkout of b714880, which takes the
row out, with an empty HOME: it rebuilt all three layouts from the RTL in 85 minutes and ended ``SIGNOFF
PASS spx-base`` (31 passed), ``SIGNOFF PASS spx-eco`` (32 passed) and ``SIGNOFF PASS spx-fast`` (32
passed), with every own check passing (scan shift on the three netlists, four-state reset, floorplan
and outline, cells by unit, kit update, power feed points, banned cells, macro places, ECO cell moves,
the fast layout's macros, pins and outline with the planted move caught). Its figures equal the record
run's (fast: ``power_mw`` 94.385, ``setup_slack_ns`` 0.13369, ``hold_slack_ns`` 0.10753,
``cell_area_um2`` 437,340), and its routed DEFs of all three layouts are byte-equal to the record runs'.
``make views`` on that build then passed 85 of 85 checks for each layout and caught both planted view
faults; the fast models differ from flat timing by +7.4 / -5.3 ps, as above. b714880 is release 1.3.

What was not checked
--------------------

- The workload power does not count glitches, and the SRAM power is the allowance; IR is bounded at
  7.7 mW a macro in the integration notes, not measured.
- Runs 2, 4, 5, 7, 8, 12, 16, 18 and 25 stopped before sign-off; their figures are the flow's own.
- The crosstalk cures were turned off only in runs 9 and 10, which failed for another cause; at 86
  cells they were not taken up again.
- The tree's depth from one placement to the next was not made predictable: placements that differ
  only in their netlist or density gave trees whose mean arrival differed by up to 0.3 ns, and the
  record holds the one that was signed off. That layout meets the insertion, skew and port skew goals, and a
  rebuilt layout is held to them by the sign-off.
