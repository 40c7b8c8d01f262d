Compact clock tree
==================

The compact layout of release 1.5 (15f2dcb) came out with a ``core_clk`` insertion of 2.643 ns and a
skew of 0.342 ns at ss. Release 1.4 had listed 2.541 ns and 0.314 ns against the derivative's own
targets of 2.50 and 0.30 ns. The RTL change of that release adds two ``reg_clk`` flops and a few gates
only, but the compact layout was built again from its new netlist, and the tree builder made a
different tree on the new placement. This record finds where that tree lost its time and spread, and
gives the flow steps that recover it: the straightened trunk and moved gates of release 1.6 (flow of
3a73438, record run of 8eb7333), and the routed trunk ECO of release 1.7 (flow of 9fce958, record run
of fb82142), which meets both targets. Sign-off figures come from those record runs
(``make compact-signoff-verdict SIGNOFF_DEFS=--record``, figures in runs/signoff.csv). Tree figures
come from the flow's own slow-corner extraction of each routed layout, read by an analysis session
outside the repository or logged by the clock ECO stage, and are later than the sign-off's (see
`Flow and sign-off extraction`_).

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

First fix: straightened trunk
-----------------------------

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

The compact sign-off configuration then held both as goals (0579437): insertion at most 2.611 ns, the
figure reached, and skew at most 0.30 ns, the target.

Second fix: branches split and trunk sized on the routed layout
---------------------------------------------------------------

The straightened tree of 8eb7333 still lost its time between the level-1 cell and the third level. The
level-1 cell, a clkinv_16 at (1,317, 706) um, drove three branches: a clkinv_16 252 um west, and two
clkinv_4 cells that the straightening had placed beside their loads, 871 and 818 um away to the
south-east and east. Its net carried 400 fF, with a slew of 0.39 ns at ss, and the two clkinv_4 cells
drove only the 2 um stubs to their level-3 cells. The level-3 outputs switched at 1.215 to 1.285 ns
(flow extraction at ss); after the edits below, at 1.023 to 1.185 ns.

A new flow stage for the compact grade, ``5_clock_eco`` (flow/scripts/clock_eco.tcl, settings in the
compact grade's file, 9fce958), edits the routed layout before the final stage, legalises only the
changed cells and routes only their nets again:

#. Each second-level cell with one load more than 400 um from the level-1 cell moves beside it and
   takes its cell: the two clkinv_4 cells became clkinv_16 cells beside the level-1 cell, each driving
   its own long branch. The level-1 net fell to 168 fF and 0.18 ns of slew.
#. The remaining second-level cell and the four third-level cells are sized, two passes over the
   cells of their own polarity, for the lowest cost: register mean plus what the register spread
   exceeds 0.20 ns. The west second-level cell became an inv_6 and the west third-level cell an inv_16;
   the other three kept their clkinv_16.
#. The register tree then arrived 0.097 ns after the core tree, against the clock stage's rule that it
   never arrives later. The last delay buffer at the ``reg_clk`` root (a clkbuf_4 driving the root
   inverter's wire) took the buffer cell that leaves the register tree latest without passing the core
   tree: a clkbuf_16.

.. list-table:: Stage log of the clock ECO, flow extraction at ss (ns)
   :header-rows: 1

   * - Step
     - ``core_clk`` mean
     - Spread
     - ``reg_clk`` mean
   * - Routed layout (5_route)
     - 2.663
     - 0.295
     - 2.616
   * - Branches split
     - 2.520
     - 0.360
     - 2.616
   * - Trunk sized
     - 2.519
     - 0.239
     - 2.616
   * - Register delay buffer sized
     - 2.519
     - 0.239
     - 2.496

The stage routes 3, 5 and 2 nets in its three passes; the router ends each with no violation and the
antenna check finds none. The final stage, the GDS, the picture and the flow's timing then run on
5_clock_eco as they do on 5_route for the other grades, whose layouts are byte-equal to before.

With the insertion now under its target, the insertion goal stands at the target, 2.50 ns, beside the
skew goal of 0.30 ns (fb82142). On the layout of 15f2dcb, built again by its own commit, ``--only
clocks,goals`` fails both as it should::

   fail clock_latency_ns: 2.6427 (at most 2.5)
   fail clock_skew_ns: 0.34157 (at most 0.3)

Flow and sign-off extraction
----------------------------

The flow's own extraction and the sign-off's do not place the two halves of the tree alike. On the
layout of this record the flow puts the west half (the two third-level subtrees below the inv_6,
2,283 registers) 0.107 ns before the east half (2,732 registers); the sign-off puts it 0.135 ns before.
The sign-off's skew is therefore wider than the flow's spread on this tree: 0.299 against 0.258 ns on
the final layout. On the straightened tree of 8eb7333 the two agreed (0.298 against 0.295 ns), because
the spread's ends then lay within one half. The cost's aim of 0.20 ns is below the 0.30 ns target for
this reason. Aims of 0.20, 0.22 and 0.24 ns and weights of 1 to 5 on the excess gave the same cells and
byte-equal DEFs.

Trials that were dropped
------------------------

The first five were judged on the placement of 15f2dcb by the register mean and spread at ss on
placement estimates after the tree (stock tree: 2.551 and 0.091 ns), and the fourth and fifth also by
the sign-off's clocks check on a routed layout. The next five were judged on the routed layout of
8eb7333, edited, routed again and extracted by the flow at ss (mean and spread of the registers; that
layout: 2.663 and 0.295 ns). The last three were whole runs of the clock ECO stage, in earlier forms or
with a size set by hand, judged by the sign-off's slack and clocks checks.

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
   * - Second-level cells beside the level-1 cell as clkinv_16, nothing sized
     - Mean 2.531 ns, spread 0.349 ns: the west half 0.2 ns earlier, the east half 0.07 ns
   * - Second-level cells as clkinv_16 halfway or a quarter of the way along their branches
     - Mean 2.604 and 2.597 ns, spread 0.295 ns: the level-1 net carried 335 and 289 fF again
   * - Beside the level-1 cell, with the west second-level cell as a clkinv_8
     - Mean 2.560 ns, spread 0.294 ns
   * - Beside the level-1 cell, with the west third-level cell as a clkinv_8, inv_12, inv_8 or inv_16
     - Mean 2.545, 2.548, 2.562 and 2.545 ns; spread 0.290, 0.298, 0.438 and 0.268 ns
   * - The last ``reg_clk`` delay buffer taken out, or sized to a clkbuf_8
     - Register tree 0.146 ns before the core tree when taken out, 0.020 ns as a clkbuf_8
   * - Stage sizing the third level alone, for the earliest mean within a 0.28 ns spread
     - Sign-off 2.475 ns and skew 0.336 ns: the flow's spread was 0.275 ns
   * - Stage taking, where no size met the aim, the size with the smallest spread
     - The west second-level cell became an inv_4: sign-off 2.549 ns and skew 0.279 ns
   * - The stage as committed, with the third-level cell of the larger west subtree then set by hand to
       an inv_16, inv_12, clkinv_8 or inv_8, to delay the skew's early end
     - Sign-off 2.500, 2.525, 2.519 and 2.578 ns; skew 0.313, 0.403, 0.393 and 0.588 ns

Before and after
----------------

.. list-table:: Compact layout, sign-off
   :header-rows: 1

   * - Figure
     - 15f2dcb (record run)
     - 8eb7333 (record run)
     - fb82142 (record run)
   * - ``core_clk`` insertion at ss
     - 2.643 ns
     - 2.611 ns
     - 2.465 ns
   * - Skew / port skew at ss
     - 0.342 / 0.132 ns
     - 0.298 / 0.118 ns
     - 0.299 / 0.134 ns
   * - Clock slew at the registers, tt (limit 150 ps)
     - 139.8 ps
     - 147.1 ps
     - 147.1 ps
   * - ``reg_clk`` mean arrival at ss
     - 2.509 ns
     - 2.515 ns
     - 2.403 ns
   * - Setup at ss, func / shift
     - +0.107 / +21.28 ns
     - +0.271 / +21.24 ns
     - +0.271 / +21.19 ns
   * - Setup at tt / ff
     - +3.943 / +4.695 ns
     - +3.945 / +4.638 ns
     - +3.914 / +4.600 ns
   * - Hold at ss / tt / ff
     - +0.475 / +0.198 / +0.103 ns
     - +0.420 / +0.172 / +0.087 ns
     - +0.416 / +0.182 / +0.095 ns
   * - Workload power (clock)
     - 81.90 mW (5.61)
     - 81.88 mW (5.64)
     - 81.95 mW (5.70)
   * - Utilisation
     - 60.65%
     - 60.61%
     - 60.62%
   * - Static IR drop
     - 0.325%
     - 0.326%
     - 0.327%
   * - Models against flat timing
     - +8.9 / -8.1 ps
     - +11.1 / -6.3 ps
     - +10.4 / -6.2 ps
   * - ``core_rst_n`` to ready at ss
     - 5.97 ns
     - 5.93 ns
     - 5.93 ns

``SIGNOFF PASS spx_compact`` (31 passed) on each new layout, and ``make compact-checks``, ``make
views-compact`` (85 of 85), ``make scan-enable-compact`` and ``make compact-reset-hold-off`` passed on
each. The frozen and fast layouts were built again by the new scripts of each round, which leave them
untouched, and their DEFs are byte-equal to those of 15f2dcb; the ECO layout's input did not change. The
release run of 5732ee6 rebuilt all four layouts of release 1.6 from a clean checkout with the same DEFs
and passed every level (``spx_compact``: 32 passed, goals and record included). The release run of
1a9ab7c did the same for release 1.7, with every DEF equal to the record runs' layouts of fb82142 and
15f2dcb.

Misses
------

Both targets are met: insertion 2.465 ns (2.50) and skew 0.299 ns (0.30). The skew's margin is 1 ps. Its
late end is the read-data registers of ``u_fft.u_fft_ram1_1`` behind a clock gate of six registers in the
east half, 0.151 ns after the mean; its early end is ``u_fft.collect_data`` in the west half, 0.148 ns
before it. The flow's extraction puts that pair 0.196 ns apart, against the sign-off's 0.299 ns, so no
cost on the flow's figures moves them, and the hand sizes tried for the larger west subtree's
third-level cell widened the skew (see the trials). The clock slew at the registers stays 147.1 ps
against the 150 ps limit, on a leaf that the early-leaf step delays with a clkbuf_8 190 um from its
registers. The flow's own timing of the final layout at ss reads -0.015 ns on
``u_lms.step_im[5][0]`` to ``u_lms.coef_im[5][10]`` (+0.011 ns before the stage), where the sign-off
measures no path under +0.271 ns; the flow's figure is not a sign-off figure and nothing reads it, but
it is listed here.
