Burford-SPX hand-off notes
==========================

``spx`` is handed to the SoC as one flat hard macro with its own power grid up to met5, two clocks, two
resets and eight scan chains. Its ports and registers are given in *Burford-SPX interface*, and its
clocking and floorplan in *Burford-SPX plan*. Two routed layouts are handed over, each with its own
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Layout
     - Built by
     - Files
     - Sign-off
   * - Frozen, on the installed kit
     - ``make gds``
     - ``build/spx/6_final.{odb,def,v,gds}``
     - ``signoff run signoff/spx.toml`` (``spx-base``)
   * - ECO, on the updated kit
     - ``make eco eco-gds``
     - ``build/spx-eco/7_eco.{odb,def,v,gds}``
     - ``signoff run signoff/spx.toml -D variant=eco`` (``spx-eco``)

Use the ECO layout for tape-out on the updated kit. It has the frozen layout's outline, pin shapes, pin
order, macro placement and clock tree, and differs in standard cells and their wires only (run record
*Kit-update ECO*). ``make signoff`` rebuilds both layouts from the RTL and signs both off.

Views
-----

``make views`` writes the views of each layout under ``build/spx/views_out`` and
``build/spx-eco/views_out`` and reads them back. It needs the two sign-off runs of ``make signoff``,
because the macro power comes from them. No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``spx.gds``
     - copy of the layout's GDS
   * - LEF abstract
     - ``spx.lef``
     - pins, obstructions on li1 to met4, ``vccd1`` and ``vssd1`` as pins on their met5 straps
   * - Liberty models
     - ``spx_ss_100C_1v60.lib``, ``spx_tt_025C_1v80.lib``, ``spx_ff_n40C_1v95.lib``
     - one session per corner with that corner's extraction rules, from an SDC without driving cells
   * - Netlist
     - ``spx.v``, ``spx.pg.v``
     - without fill and tap cells, and with every cell and supply pin
   * - Parasitics
     - ``spx.<corner>.spef``
     - extracted with the corner's rules (the updated rules for the ECO layout)
   * - Constraints
     - ``spx.func.sdc``, ``spx.shift.sdc``
     - written out from the block's constraints, port budgets included, needing no other file
   * - Pin order
     - ``spx.pins.csv``
     - edge, order along it, layer and position of each pin, from the DEF
   * - Macro power
     - ``spx.macro_power.csv``
     - each SRAM's power on the sign-off workload, and the allowance added to it

The readback reads the LEF and the three models in a fresh timing session with a wrapper around the
block, the netlist with each SPEF and the SDC, and compares the pin order, the LEF pins and the GDS
outline with the DEF. It checks that every port has the same direction in every view and that each
model has setup, hold and clock-to-output arcs to both clocks. It does not compare the models' table
values with flat timing of the routed netlist, and there are no models for the ``shift`` mode, so scan
cannot be timed from these views.

.. list-table:: Figures read from the models at a top level (0.1 ns input transition, 20 fF load, release build)
   :header-rows: 1

   * - Corner
     - Clock-to-output, frozen
     - Clock-to-output, ECO
     - Largest hold needed at an input (``s_axil_bready``), frozen / ECO
   * - ss_100C_1v60
     - 3.63 to 6.83 ns
     - 3.62 to 6.59 ns
     - 1.89 / 1.95 ns
   * - tt_025C_1v80
     - 1.93 to 3.61 ns
     - 1.96 to 3.48 ns
     - 1.06 / 1.10 ns
   * - ff_n40C_1v95
     - 1.28 to 2.31 ns
     - 1.30 to 2.24 ns
     - 0.72 / 0.74 ns

The figures include the block's clock tree, because the clocks propagate from the ports.

Clocks
------

Drive ``core_clk`` at 78 MHz and ``reg_clk`` at 39 MHz from one source, with ``reg_clk`` made by
dividing that source by two, so that every rising edge of ``reg_clk`` coincides with a rising edge of
``core_clk``. The block times every path between the two clocks as a single-cycle path of 12.82 ns and
has no synchronizer between them. Your clock tree must therefore balance the two clock pins as one
synchronous pair. A skew between them eats into those paths and into their hold margin. In scan shift
both clock ports run at 20 MHz from the tester.

The two clock pins enter on met2 at the middle of the north edge, between the two north FFT memories.
Inside the block, ``reg_clk`` is delayed to the ``core_clk`` register mean at ss.

.. list-table:: Mean clock latency from the port to the registers (sign-off)
   :header-rows: 1

   * - Layout
     - ``core_clk`` ss / tt / ff
     - ``reg_clk`` ss / tt / ff
   * - Frozen
     - 2.55 / 1.42 / 0.95 ns
     - 2.66 / 1.48 / 0.99 ns
   * - ECO
     - 2.67 / 1.48 / 1.00 ns
     - 2.75 / 1.52 / 1.02 ns

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time. Each is released inside
the block through a two-stage synchronizer in its own domain, so you may release them asynchronously.
The constraints bound each reset net to 12.82 ns from its port to the first synchronizer stage. Hold
``test_mode`` low in operation. When ``test_mode`` is high the reset ports drive the flops directly.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, grouped by
interface in the order of the interface's port table. ``spx.pins.csv`` gives every position.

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
   * - North, middle channel
     - ``core_clk``, ``reg_clk``
     -
   * - North, west of the channel
     - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10 ns both ways in scan shift

Budgets count from the mean clock arrival at the block's registers. Inputs are modelled as driven by
sky130_fd_sc_hd__buf_4 and outputs as loaded with 20 fF.

Power
-----

The block's supplies are ``vccd1`` and ``vssd1``. Its grid has met1 rails, met4 vertical straps and met5
horizontal straps. Feed it at the ends of the met5 straps on the west and east core edges, which is where
the block's IR analysis places its sources (``signoff/power.toml``, made by ``make power-sources``). The
static drop at the workload's power is 0.375% (frozen) and 0.381% (ECO) of the supply, against a limit of
3%. Your grid's own drop adds to it, so share the SoC's limit between the two levels.

The SRAMs have typical-only views, so their power is an estimate. On the sign-off workload at tt their
Liberty power is 2.18 mW for each 512x32 macro and 3.01 mW for each 256x32 macro, 18.6 mW for the seven.
The sign-off adds an allowance of 6 mW for each macro, so the block is counted at 60.6 mW of macro power
and 99.4 mW in all (100.9 mW for the ECO layout).

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the 494 ``reg_clk`` flops and
chains 1 to 7 the ``core_clk`` flops, 716 or 717 each. In shift, hold ``test_mode`` and ``scan_en`` high
and both resets released. ``scan_en`` opens every clock gate of the block. ``make scan-sim`` and ``make
scan-sim-eco`` shift through every chain of each layout's netlist.

Kit update
----------

The ECO layout takes the kit update, which raises the wire capacitance per unit length of met1 to met4
by 12% and bans a set of cells (*Burford-SPX plan*, section Timing budgets). No updated kit file is kept
in the repository. ``make kit-update`` writes them from the installed kit to ``build/kit``. Every value
that it changes is a met1 to met4 capacitance, multiplied by exactly 1.12, and every other line is copied
unchanged.

.. list-table::
   :header-rows: 1

   * - Written file
     - Values multiplied by 1.12
   * - ``sky130_fd_sc_hd.tlef``
     - ``CPERSQDIST`` and ``EDGECAPACITANCE`` of met1 to met4
   * - ``rules.openrcx.sky130A.{min,nom,max}.calibre``
     - coupling and fringe capacitance of every met1 to met4 wire
   * - ``setRC.tcl``
     - ``-capacitance`` of ``set_layer_rc`` for met1 to met4
   * - ``banned_cells.txt``
     - none (one master a line)

The extraction rules number metals by routing level. Because li1 is a routing layer, Metal 1 is li1,
Metal 2 to Metal 5 are met1 to met4 and Metal 6 is met5. The script confirms this from the layer count
and widths before it changes anything. Each table under a metal describes a wire on that metal, and the
update scales the coupling and fringe columns of every table whose wire is on met1 to met4, whatever the
other metal is. Spacings, resistances and the resistance-only tables are never changed.

The banned cells are xor3 and xnor3 at every drive, every buffer and inverter of drive 1 (clock, delay,
tri-state, lpflow clock and level-shifting ones included) and the delay gates dlygate4sd1_1 and
dlygate4sd2_1. dlygate4sd3_1 stays allowed, and einvn_0, of drive 0, is not banned. ``make
kit-update-check`` holds each written file to its source, and ``make kit-update-check-bad`` shows it
failing on five planted faults.

What the ECO changed
--------------------

Every banned cell of the frozen layout, 2,175 in all, took an allowed cell: inv_1 became inv_2 in place,
buf_1, clkbuf_1 and clkinv_1 their drive-2 cells (antenna loads clkbuf_2), and the two xnor3_1 cells an
xor2_1 and an xnor2_1. Hold was repaired to 0.1 ns at ff with 55 buffers, 4,510 nets were rerouted and
the rows were filled again. The clock tree held no banned cell and is unchanged.
