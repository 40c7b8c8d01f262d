Burford-SPX integration notes
=============================

This page is for the SoC team that places ``spx`` in the top level. The block is one flat hard
macro with its own power grid up to met5, two clocks, two resets and eight scan chains. Its ports
and registers are given in *Burford-SPX interface*, and its clocking and floorplan in *Burford-SPX
plan*.

Clocks
------

Drive ``core_clk`` at 78 MHz and ``reg_clk`` at 39 MHz from one source, with ``reg_clk`` made by
dividing that source by two, so that every rising edge of ``reg_clk`` coincides with a rising edge
of ``core_clk``. The block times every path between the two clocks as a single-cycle path of
12.82 ns and has no synchronizer between them. Your clock tree must therefore balance the two
clock pins as one synchronous pair. A skew between them eats into those paths and into their hold
margin. In scan shift both clock ports run at 20 MHz from the tester.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time. Each is released
inside the block through a two-stage synchronizer in its own domain, so you may release them
asynchronously. The constraints bound each reset net to 12.82 ns from its port to the first
synchronizer stage. Hold ``test_mode`` low in operation. When ``test_mode`` is high the reset ports
drive the flops directly.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, grouped
by interface in the order of the interface's port table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Budget outside the block
   * - West
     - ``ref_*``, ``obs_*``
     - inputs arrive 5.8 ns after the clock
   * - East
     - ``res_*``, ``spur_*``
     - 6.4 ns both ways, ready inputs included
   * - South
     - ``s_axil_*``, ``irq``
     - 10.3 ns both ways on ``reg_clk``
   * - North
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10 ns both ways in scan shift

Budgets count from the mean clock arrival at the block's registers. Inputs are modelled as driven
by sky130_fd_sc_hd__buf_4 and outputs as loaded with 20 fF.

Power
-----

The block's supplies are ``vccd1`` and ``vssd1``. Its grid has met1 rails, met4 vertical straps and
met5 horizontal straps. Feed it at the ends of the met5 straps on the west and east core edges,
which is where the block's IR analysis places its sources. The block's static drop is held to 3% of
the supply at those points. Your grid's own drop adds to it, so share the SoC's limit between the two
levels. Each of the seven SRAM macros is counted at 6 mW at 78 MHz.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the ``reg_clk`` flops and
chains 1 to 7 the ``core_clk`` flops. In shift, hold ``test_mode`` and ``scan_en`` high and both
resets released. ``scan_en`` opens every clock gate of the block.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) are not built yet.
