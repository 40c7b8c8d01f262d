Compact clock tree
==================

The compact layout of release 1.5 (15f2dcb) came out with a ``core_clk`` insertion of 2.643 ns and a
skew of 0.342 ns at ss. Release 1.4 had listed 2.541 ns and 0.314 ns against the derivative's own
targets of 2.50 and 0.30 ns. The RTL change of that release adds two ``reg_clk`` flops and a few gates
only, but the compact layout was built again from its new netlist, and the tree builder made a
different tree on the new placement. This record finds where that tree lost its time and spread, and
gives the two flow steps that recover part of it. Sign-off figures come from the record run of the
compact layout at 8eb7333 (flow of 3a73438, ``make compact-signoff-verdict SIGNOFF_DEFS=--record``,
figures in runs/signoff.csv). Tree figures come from the flow's own slow-corner extraction of each
routed layout, read by an analysis session outside the repository, and are a little later than the
sign-off's.

Where the time went
-------------------

The register arrivals split at the level-4 clock gates, which carry 90% of the flops. Below the gates
the new subtrees were as fast as those of release 1.4. Above them, the trunk was 0.12 ns slower.

.. list-table:: Arrivals at ss on the routed layouts, flow extraction (ns)
   :header-rows: 1

   * - Point in the tree
     - Release 1.4
     - Release 1.5 (15f2dcb)
     - Straightened (3a73438)
   * - Level-3 trunk outputs
     - 1.140 to 1.197
     - 1.265 to 1.313
     - 1.219 to 1.288
   * - Clock pins of the four largest gates (LMS step and coefficients, regressor, power pass)
     - 1.165 to 1.207
     - 1.287 to 1.322
     - 1.256 to 1.299
   * - Gate clock pin to its registers, same four gates
     - 1.42 to 1.47
     - 1.40 to 1.44
     - 1.40 to 1.43
   * - Register mean
     - 2.604
     - 2.698
     - 2.668

The builder puts each new cell near the centroid of its loads. On the new placement the level-1 cell
stood at x = 1,789 um, 475 um east of the root at the clock pins, and the west branch ran from it back
through a second-level inverter at x = 1,651 um to the west level-3 cells at x = 873 and 1,060 um:
about 2.0 mm of wire from the root where 1.06 mm would reach. The two east second-level cells were
drive-4 inverters beside the level-1 cell, driving wires of 330 and 175 um to their level-3 cells. The root was an
inv_16, whose 34 fF input slowed the port's buf_4 driver by about 0.04 ns against release 1.4's inv_12.

The skew's two ends were small gates. The read data registers of ``u_fft_ram1_1`` sit behind a gate
of six registers that the builder hung at the leaf level without allowing for the gate's own 0.35 to
0.40 ns, so they arrived 0.209 ns after the mean. The earliest registers were those of the delay
buffer, 0.133 ns before it.

Fix
---

Two steps, each set only by the compact grade's settings (3a73438):

- After the tree is built, each trunk cell of the two levels below the root is moved to the point of
  its loads' bounding box nearest its driver, in four passes, so that no path from the root to a load
  runs back on itself. The root is then tried in each inverter size of the tree's list and keeps the
  one with the earliest register mean (inv_12). The trunk's wire from the root to the west branch
  falls to about 1.06 mm, and the drive-4 cells now sit beside their loads.
- On global routes, a clock gate that drives its registers directly and whose registers arrive more
  than 0.12 ns from the mean is moved to another net of the tree within 150 um: a net ahead of every
  gate, of the clock's own polarity, with room for another load, whose driver arrives nearest the
  time that the gate needs. Seven gates moved on this layout, all of them read data gates of three
  memories.

Both goals now stand in the compact sign-off configuration (0579437): insertion at most 2.611 ns, the
figure reached, and skew at most 0.30 ns, the target. Run on the layout of 15f2dcb with
``--only clocks,goals``, both fail as they should::

   fail clock_latency_ns: 2.6427 (at most 2.611)
   fail clock_skew_ns: 0.34157 (at most 0.3)

Trials that were dropped
------------------------

Each was judged on the placement of 15f2dcb by the register mean and spread at ss on placement
estimates after the tree (stock tree: 2.551 and 0.091 ns), and the last three also by the sign-off's
clocks check on a routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Tree builder options: an clkbuf_16 root, 300 or 600 um between buffers, a 0.12 ns slew aim, copies
       of the clock gates, a higher effort
     - Mean 2.808, 3.213, 2.820, 2.657 and 2.579 ns; the effort changed nothing
   * - Level-4 gates moved to the nearest level-3 driver, trunk straightened
     - Mean 2.529 ns, spread 0.272 ns
   * - Single-load trunk cells placed between their driver and load
     - Spread 0.32 to 0.62 ns
   * - Trunk cells of levels 1 and 2 sized for the earliest mean as well as the root
     - Sign-off 2.576 ns and 0.314 ns; the register tree ended 0.185 ns before the core tree, a whole
       delay buffer
   * - Gate moves judged by trial on estimates
     - On global-route estimates a newly joined pin has no route (sign-off 2.620 and 0.317 ns); on
       placement estimates no gate was more than 0.12 ns from the mean, so none moved

Before and after
----------------

.. list-table:: Compact layout, sign-off
   :header-rows: 1

   * - Figure
     - 15f2dcb (record run)
     - 8eb7333 (record run)
   * - ``core_clk`` insertion at ss
     - 2.643 ns
     - 2.611 ns
   * - Skew / port skew at ss
     - 0.342 / 0.132 ns
     - 0.298 / 0.118 ns
   * - Clock slew at the registers, tt (limit 150 ps)
     - 139.8 ps
     - 147.1 ps
   * - ``reg_clk`` mean arrival at ss
     - 2.509 ns
     - 2.515 ns
   * - Setup at ss, func / shift
     - +0.107 / +21.28 ns
     - +0.271 / +21.24 ns
   * - Setup at tt / ff
     - +3.943 / +4.695 ns
     - +3.945 / +4.638 ns
   * - Hold at ss / tt / ff
     - +0.475 / +0.198 / +0.103 ns
     - +0.420 / +0.172 / +0.087 ns
   * - Workload power (clock)
     - 81.90 mW (5.61)
     - 81.88 mW (5.64)
   * - Utilisation
     - 60.65%
     - 60.61%
   * - Static IR drop
     - 0.325%
     - 0.326%
   * - Models against flat timing
     - +8.9 / -8.1 ps
     - +11.1 / -6.3 ps
   * - ``core_rst_n`` to ready at ss
     - 5.97 ns
     - 5.93 ns

``SIGNOFF PASS spx_compact`` (31 passed), and ``make compact-checks``, ``make views-compact`` (85 of 85),
``make scan-enable-compact`` and ``make compact-reset-hold-off`` passed on the new layout. The frozen and
fast layouts were built again by the new scripts, which leave them untouched, and their DEFs are
byte-equal to those of 15f2dcb; the ECO layout's input did not change. The release run of 5732ee6 then
rebuilt all four layouts from a clean checkout with the same DEFs and passed every level
(``spx_compact``: 32 passed, goals and record included).

Misses
------

The skew meets its 0.30 ns target. The insertion, 2.611 ns, is 0.032 ns better than release 1.5 but
still 0.070 ns over release 1.4's 2.541 ns and 0.111 ns over the 2.50 ns target. What remains is in the
trunk: the level-3 cells still reach the large gates 0.05 to 0.09 ns later than in release 1.4,
because the level-1 cell now drives three second-level branches 0.3, 0.9 and 0.8 mm away (slew
0.39 ns at its output), where release 1.4's tree had its second level within 0.44 mm of its level-1 cell.
Sizing the trunk for the mean gained 0.035 ns more but cost the skew target and left the register
tree a buffer early, and no option of the builder moved the first branches. The clock slew at the
registers rose to 147.1 ps against the 150 ps limit, on a leaf that the early-leaf step delays with a
clkbuf_8 190 um from its registers.
