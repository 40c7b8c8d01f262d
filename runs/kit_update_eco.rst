Kit-update ECO
==============

The kit update raises the wire capacitance per unit length of met1 to met4 by 12% in the technology LEF
and in the extraction rules, and bans xor3 and xnor3 cells, every buffer and inverter of drive 1 and the
delay gates dlygate4sd1_1 and dlygate4sd2_1 (*Burford-SPX plan*, section Timing budgets). It is applied
by ECO to the frozen routed layout, whose outline, pins and macros stay where they are. ``make
kit-update`` writes the updated files under ``build/kit`` and ``make kit-update-check`` holds each one to
its source, and the banned list to exactly the set that it derives from the kit's cell library, so that
a missing or an extra cell fails (*Burford-SPX integration*, section Kit update).

Impact on the frozen layout
---------------------------

``make impact`` times the frozen layout with the updated extraction rules, and ``make banned-frozen``
counts the banned cells. Both ran on the layout of the closure run (commit given in the README's results
table).

.. list-table:: Timing of the frozen layout, flow extraction, mode func
   :header-rows: 1

   * - Figure
     - Kit as installed
     - Updated extraction
   * - Setup WNS at ss
     - +0.853 ns
     - +0.679 ns
   * - Hold WNS at ff
     - +0.129 ns
     - +0.134 ns
   * - Mean ``core_clk`` register arrival at ss
     - 2.628 ns
     - 2.743 ns
   * - Mean ``core_clk`` register arrival at ff
     - 0.970 ns
     - 1.007 ns

The worst setup path stays in the power accumulation (``u_power.new_aligned`` to ``u_power.acc_sum``)
and loses 0.17 ns. The clock tree runs on met3 and met4 and gets 0.115 ns later at ss, which both ends
of a path share. No path fails, so the update needs no setup repair. Hold at ff is unchanged because the
capacitance slows launch and capture alike.

.. list-table:: Banned cells in the frozen layout, by master and origin
   :header-rows: 1

   * - Master
     - Instances
     - Synthesis
     - Repair and port buffers
     - Hold buffers
     - Antenna and other
   * - xnor3_1
     - 2
     - 2
     - 0
     - 0
     - 0
   * - buf_1
     - 509
     - 9
     - 360
     - 0
     - 140
   * - clkbuf_1
     - 175
     - 0
     - 153
     - 22
     - 0
   * - inv_1
     - 1,466
     - 1,087
     - 375
     - 0
     - 4
   * - clkinv_1
     - 23
     - 16
     - 6
     - 0
     - 1
   * - Total
     - 2,175
     - 1,114
     - 894
     - 22
     - 145

The clock tree holds no banned cell, because it is built from drive-2 cells and up (*Burford-SPX plan*,
section Clock tree). By unit the 2,175 cells fall in ``u_lms`` (449), ``u_fft`` (403), ``u_fir`` (390),
``u_regs`` (284), ``u_power`` (112), ``u_peak`` (109), ``u_correlator`` (86), ``u_spur_out`` (84),
``u_delay_buffer`` (74), ``u_input`` (69), ``u_control`` (51), ``u_residual_out`` (44) and the core reset
synchronizer (3); 17 sit on nets between units and are not attributed.

ECO plan
--------

The plan follows from the impact:

* Every inv_1 becomes inv_2, which has the same 1.38 um footprint, so 1,466 cells change in place.
* buf_1, clkbuf_1 and clkinv_1 become their drive-2 cells, one site wider. The 707 cells are legalized
  with every other cell locked, so only they and their neighbours' free sites are involved.
* The two xnor3_1 cells are split into an xor2_1 and an xnor2_1, placed at the old cell and legalized.
* The drive-2 cells are faster, so the 22 hold buffers that were clkbuf_1 lose delay. Hold is repaired
  at ff to 0.05 ns on the updated wire load. Setup is repaired only if it goes negative, since the
  impact leaves 0.68 ns.
* The repair runs with every banned cell marked don't-use, so it cannot bring one back.
* Every net on a changed, moved or new cell loses its detailed wires and is routed again from an
  incremental global route, then checked for antennas and DRC, and the rows are filled.

ECO runs
--------

``make eco`` ran the plan on the closure layout (commit 82f79fc).

.. code-block:: text

   flow: eco: 1466 x sky130_fd_sc_hd__inv_1 -> sky130_fd_sc_hd__inv_2
   flow: eco: 23 x sky130_fd_sc_hd__clkinv_1 -> sky130_fd_sc_hd__clkinv_2
   flow: eco: 369 x sky130_fd_sc_hd__buf_1 -> sky130_fd_sc_hd__buf_2
   flow: eco: 140 x sky130_fd_sc_hd__buf_1 -> sky130_fd_sc_hd__clkbuf_2
   flow: eco: 175 x sky130_fd_sc_hd__clkbuf_1 -> sky130_fd_sc_hd__clkbuf_2
   flow: eco: 2 x sky130_fd_sc_hd__xnor3_1 -> sky130_fd_sc_hd__xor2_1 + sky130_fd_sc_hd__xnor2_1
   flow: hold repair to a margin of 0.10 ns
   [INFO RSZ-0032] Inserted 55 hold buffers.
   flow: eco: 4162 nets to reroute
   [INFO ANT-0002] Found 0 net violations.
   flow: routing: 0 violations in build/spx-eco/reports/7_eco.final_drc.rpt
   flow: eco: no banned cell remains

The first run (commit 03b5bc5) repaired hold on placement estimates to 0.05 ns and signed off with
hold at ff of +0.099 ns. A review of the plan (*Burford-SPX design review*, rows E1 to E9) found that
the estimates' clock error exceeds that margin and that the drive-2 port buffers took about 0.05 ns from
a register-interface hold path. The second run (commit d00f1ad) repairs on the frozen layout's
parasitics, extracted with the updated rules, to the frozen flow's 0.1 ns, gives the 140 antenna load
cells clkbuf_2 so that their gate area does not shrink, repairs antennas on the rerouted nets, and stops
on any DRC, antenna or banned-cell fault. The sign-off's ``frozen`` check now keeps the clock tree too.

.. list-table:: The two ECO runs
   :header-rows: 1

   * - Figure
     - First run, 03b5bc5
     - Second run, d00f1ad (kept)
   * - Hold buffers added by repair
     - 20
     - 55
   * - Cells added / removed / resized / moved (``frozen``)
     - 58 / 2 / 2,173 / 228
     - 133 / 2 / 2,173 / 228
   * - Nets rerouted (``frozen``)
     - 4,212
     - 4,510
   * - Setup slack at ss
     - +0.820 ns
     - +0.827 ns
   * - Hold slack at ff
     - +0.099 ns
     - +0.140 ns

Added cells are hold and repair buffers, antenna diodes and repeaters, and the four halves of the split
xnor3 cells; ``repair_design`` also buffers a few long reset nets. Outline, pin shapes, pin order and the
clock tree are unchanged, and ``make eco-macros-check`` finds every macro's name, master, place and
orientation equal to the frozen layout's. ``make eco-banned-check`` finds no banned instance.

.. list-table:: Sign-off before and after the ECO, both under the locked limits
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - ECO, updated kit
   * - Verdict
     - SIGNOFF PASS spx-base, 30 passed
     - SIGNOFF PASS spx-eco, 31 passed
   * - Setup slack at ss / tt / ff
     - +1.010 / +3.809 / +4.728 ns
     - +0.827 / +3.616 / +4.601 ns
   * - Hold slack at ss / tt / ff
     - +0.519 / +0.240 / +0.125 ns
     - +0.541 / +0.255 / +0.140 ns
   * - Clock latency (``reg_clk`` at ss)
     - 2.660 ns
     - 2.745 ns
   * - Clock skew / port skew
     - 0.293 / 0.186 ns
     - 0.318 / 0.183 ns
   * - Clock power / total power on the workload
     - 6.93 / 99.40 mW
     - 7.23 / 100.91 mW
   * - IR drop
     - 0.375%
     - 0.381%
   * - Utilization
     - 45.85%
     - 45.89%
   * - Banned instances
     - 2,175
     - 0

Clock skew after the ECO is 0.318 ns, above the 0.3 ns that the plan expects of the tree, because the
met3 and met4 capacitance slows the longer branches more. No limit binds it, and the clocks check passes.

Release 1.1
-----------

Release 1.1 changed the frozen layout (run record *Power recovery*), so the kit update and the ECO were
run again on it with the same scripts, and the ECO stage now also measures cell moves. Timing by the
flow's own extraction, mode func:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - Frozen, updated extraction
     - ECO layout
   * - Setup WNS at ss
     - +1.061 ns
     - +0.845 ns
     - +0.638 ns
   * - Hold WNS at ff
     - +0.096 ns
     - +0.100 ns
     - +0.159 ns

The frozen layout held 2,408 banned cells: 1,615 inv_1, 579 buf_1, 201 clkbuf_1, 11 clkinv_1 and two
xnor3_1. The ECO swapped them as before (130 of the buf_1 are antenna loads and took clkbuf_2), repaired
hold to 0.1 ns at ff with 137 buffers and 21 resized cells, and rerouted 4,757 nets. The sign-off's
``frozen`` check counts 201 cells added, 2 removed, 2,406 resized and 264 moved, 5,016 nets rerouted, and
no change to pins, pin order, outline or clock tree.

.. list-table:: Sign-off of release 1.1 before and after the ECO (record runs at commit 975e2b1)
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - ECO, updated kit
   * - Setup slack at ss / tt / ff
     - +1.211 / +4.025 / +4.761 ns
     - +0.969 / +3.890 / +4.681 ns
   * - Hold slack at ss / tt / ff
     - +0.456 / +0.186 / +0.089 ns
     - +0.610 / +0.273 / +0.150 ns
   * - Clock skew / port skew
     - 0.272 / 0.175 ns
     - 0.295 / 0.156 ns
   * - Clock power / total power on the workload
     - 5.46 / 79.76 mW
     - 5.70 / 81.14 mW
   * - IR drop
     - 0.303%
     - 0.311%
   * - Utilization
     - 45.56%
     - 45.60%
   * - Banned instances
     - 2,408
     - 0

The skew rises by 0.023 ns over the ECO, as it did in release 1.0, and stays under the plan's 0.3 ns
because the frozen tree starts at 0.272 ns (plan, section Clock tree).

Cell moves
~~~~~~~~~~

The ECO stage compares every cell's place with the frozen layout, writes the moves, largest first, to
``reports/7_eco.moves.rpt``, and stops if a cell moved more than the 15 um of ``flow/spx/eco.tcl``
(plan, section Timing budgets). ``make eco-moves-check`` reads the frozen and ECO DEFs on its own and
fails above the same bound.

.. code-block:: text

   cells in both layouts  79036
   cells moved            264
   bound                  15.000 um
   largest move input4185 (sky130_fd_sc_hd__clkbuf_2) from (2469.740, 10.880) to (2469.740, 19.040), 8.160 um

Fillers and decaps are left out, and taps are counted. Every moved cell is a swapped one. The largest
move is a port input buffer in the bottom row along the south edge, where the port buffers fill the row.
The same stage on the release 1.0 frozen layout moved no cell more than 8.2 um, and wrote a DEF and a
netlist identical to those of the release 1.0 ECO layout.

.. list-table:: The move bound and its checks
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``make eco``
     - bound 15 um
     - largest move 8.160 um, layout written
   * - ``make eco`` with ``FLOW_ECO_MOVE_BOUND=1``, release 1.0 frozen layout
     - bound tightened to 1 um
     - stopped: ``input4967 moved 8.200 um, above the bound of 1.000 um``
   * - ``make eco`` on trial layouts placed at density 0.7 and 0.85
     - bound 15 um
     - stopped at 15.06 um and 28.32 um (``rebuffer*`` buf_2 cells in the filter)
   * - ``make eco-moves-check-bad``
     - copy with one cell moved 60 um
     - ``FAIL move above the bound``

The bound covers only cells that both layouts hold. The halves of the split xnor3 cells, the hold and
repair buffers and new antenna diodes are new, so their places are not compared. The detour of a
rerouted net is not a move and stays with the sign-off's ``electrical`` check.
