Burford-SPX hand-off notes
==========================

``spx`` is handed to the SoC as one flat hard macro with its own power grid up to met5, two clocks, two
resets and eight scan chains. Its ports and registers are given in *Burford-SPX interface*, and its
clocking and floorplan in *Burford-SPX plan*. Four routed layouts are handed over, each with its own
sign-off configuration: two of the 78 MHz grade in the released outline, one of the 100 MHz grade in the
same outline, and the compact derivative of the 78 MHz grade in a smaller outline.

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
   * - Fast grade, 100 MHz on the updated kit
     - ``make fast``
     - ``build/spx-fast/6_final.{odb,def,v,gds}``
     - ``signoff run signoff/spx.toml -D variant=fast`` (``spx-fast``)
   * - Compact derivative, 78 MHz on the updated kit
     - ``make compact``
     - ``build/spx-compact/6_final.{odb,def,v,gds}``
     - ``signoff run signoff/spx_compact.toml`` (``spx_compact``)

Use the ECO layout for tape-out on the updated kit. It has the frozen layout's outline, pin shapes, pin
order, macro placement and clock tree, and differs in standard cells and their wires only (run record
*Kit-update ECO*). The fast layout is a fresh implementation of the same RTL on the updated kit, in the
same die, with the same pin shapes, pin order and macro places, so it drops into the 78 MHz block's place
(section Fast grade). The compact layout has its own die, 2,640.40 x 1,319.20 um, with the same pins
on the same edges in the same order (section Compact derivative). ``make signoff`` rebuilds all four
layouts from the RTL and signs all four off.

Views
-----

``make views`` writes the views of each layout under ``build/spx/views_out``,
``build/spx-eco/views_out``, ``build/spx-fast/views_out`` and ``build/spx-compact/views_out`` and reads
them back. It needs the four sign-off runs of ``make signoff``, because the macro power comes from them. No view is committed.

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
     - one session per corner with that corner's extraction rules, from the functional SDC without
       driving cells, clock-to-output scaled by the SDC's derates
   * - Shift timing models
     - ``spx_shift_ss_100C_1v60.lib``, ``spx_shift_tt_025C_1v80.lib``, ``spx_shift_ff_n40C_1v95.lib``
     - the same from the shift SDC, on each corner's parasitics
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

The readback reads the LEF and each mode's three models in a fresh timing session with a wrapper around
the block, the netlist with each SPEF and the SDC, and compares the pin order, the LEF pins and the GDS
outline with the DEF. It checks that every port has the same direction in every view and that each model
has setup, hold and clock-to-output arcs to both clocks. In ``shift``, every ``scan_in`` must have setup
and hold, and every ``scan_out`` clock-to-output. Each model must have been written in a session that
loaded its own corner's cell library and no other.

It then compares every model with flat timing of the routed netlist. At each corner and in each mode, a
flat session reads the netlist, that corner's cells and SPEF and the constraints that the model was
written from. Both sessions drive the ports alike, clocks propagated from the ports, under four port
conditions: input transitions of 0.05 and 0.5 ns and output loads of 5 and 50 fF. These span what a
top level drives and loads, from a strong driver beside the pin to a buf_4 at the end of a long wire,
and from a pin beside its receiver to about twice the hand-off sheet's 20 fF, and they lie inside the
index ranges of every model's tables, which the readback checks. Each port is timed against one clock
at a time with a zero budget. The setup and hold that every input needs and the late and early
clock-to-output of every output must agree within 5 ps + 1% of the flat figure under every condition,
and every figure must exist on both sides. The flat session leaves out what a model cannot carry: the
port budgets, the clock uncertainty and the resets' bound of one core period.

The tolerance comes from the models' tables. Clock-to-output is tabulated on coarse axes (in many tables
clock transition 0, 0.28, 0.65 and 1.5 ns and load 1.2, 51 and 130 fF), so the conditions are
interpolated linearly inside the first cells. A quadratic through the neighbouring index points differs
from the linear value by at most 0.91% of the delay at 0.1 ns and 20 fF, which the 1% covers. Setup and
hold are tabulated at seven or eight transitions from 0 to 1.5 ns on each axis, and their linear
interpolation, measured against flat timing at the neighbouring index points, moved a check by up to
11.2 ps on a 0.66 ns setup at 0.5 ns, against a limit of 11.6 ps there. The rest is left for the delay
calculation at the port nets, which flat timing computes on the extracted wires and a model takes from
its tables. That part fails where a port net is long: on the first fast layout two inputs whose nets ran
600 um into the core were 20 and 33 ps optimistic at their own index points, and the fast grade's flow
now keeps every port buffer beside its pin (run records *Speed grade* and *Fast grade power and area
recovery*). A model whose clock-to-output lacks the block's derates is 5% off (0.06 to 0.34 ns on the
release 1.0 layouts) and fails. ``make views-compare-bad`` plants a late clock-to-output 0.2 ns too
long on ``spur_valid`` in the ff model and shows the comparison failing on that figure alone, under
each of the four conditions.

.. list-table:: Worst difference of the models from flat timing over the corners, model minus flat (``make views`` on the release layouts)
   :header-rows: 1

   * - Layout
     - Input transition, load
     - Setup
     - Hold
     - Clock-to-output, late
     - Clock-to-output, early
   * - Frozen
     - 0.05 ns, 5 fF
     - +2.4 ps
     - +0.1 ps
     - +5.3 ps
     - -3.6 ps
   * - Frozen
     - 0.05 ns, 50 fF
     - +2.4 ps
     - +0.1 ps
     - +6.9 ps
     - -1.8 ps
   * - Frozen
     - 0.5 ns, 5 fF
     - +1.9 ps
     - +0.6 ps
     - +4.0 ps
     - -5.7 ps
   * - Frozen
     - 0.5 ns, 50 fF
     - +1.9 ps
     - +0.6 ps
     - +4.6 ps
     - -3.9 ps
   * - ECO
     - 0.05 ns, 5 fF
     - +1.7 ps
     - +0.1 ps
     - +9.7 ps
     - -4.0 ps
   * - ECO
     - 0.05 ns, 50 fF
     - +1.7 ps
     - +0.1 ps
     - +9.2 ps
     - -1.8 ps
   * - ECO
     - 0.5 ns, 5 fF
     - +1.7 ps
     - +0.9 ps
     - +6.7 ps
     - -6.7 ps
   * - ECO
     - 0.5 ns, 50 fF
     - +1.7 ps
     - +0.9 ps
     - +6.2 ps
     - -4.3 ps
   * - Fast
     - 0.05 ns, 5 fF
     - +1.5 ps
     - +0.2 ps
     - +6.4 ps
     - -4.5 ps
   * - Fast
     - 0.05 ns, 50 fF
     - +1.5 ps
     - +0.2 ps
     - +7.4 ps
     - -3.3 ps
   * - Fast
     - 0.5 ns, 5 fF
     - +1.0 ps
     - +1.1 ps
     - +5.5 ps
     - -5.3 ps
   * - Fast
     - 0.5 ns, 50 fF
     - +1.0 ps
     - +1.1 ps
     - +6.1 ps
     - -4.1 ps

The ``shift`` models differ from flat timing by the same amounts on the same ports. Apart from the
resets, which the shift constraints hold constant, their tables equal the functional ones.

.. list-table:: Figures read from the functional models at a top level, over the four port conditions (release 1.5)
   :header-rows: 1

   * - Corner
     - Clock-to-output, frozen
     - Clock-to-output, ECO
     - Largest setup needed (``s_axil_araddr``), frozen / ECO
     - Largest hold needed, frozen / ECO
   * - ss_100C_1v60
     - 3.18 to 6.83 ns
     - 3.33 to 6.79 ns
     - 6.89 / 6.69 ns
     - 1.78 / 1.76 ns
   * - tt_025C_1v80
     - 1.68 to 3.66 ns
     - 1.76 to 3.61 ns
     - 3.27 / 3.20 ns
     - 0.99 / 1.00 ns
   * - ff_n40C_1v95
     - 1.09 to 2.35 ns
     - 1.15 to 2.30 ns
     - 1.79 / 1.83 ns
     - 0.71 / 0.70 ns

.. list-table:: Scan figures read from the shift models at a top level, over the four port conditions (release 1.5)
   :header-rows: 1

   * - Corner
     - ``scan_out`` clock-to-output, frozen
     - ``scan_out`` clock-to-output, ECO
     - Largest ``scan_in`` setup, frozen / ECO
     - Largest ``scan_in`` hold, frozen / ECO
   * - ss_100C_1v60
     - 3.96 to 6.83 ns
     - 4.13 to 6.79 ns
     - 1.51 / 1.52 ns
     - 0.72 / 0.88 ns
   * - tt_025C_1v80
     - 2.11 to 3.66 ns
     - 2.21 to 3.61 ns
     - 0.70 / 0.70 ns
     - 0.44 / 0.51 ns
   * - ff_n40C_1v95
     - 1.39 to 2.35 ns
     - 1.44 to 2.30 ns
     - 0.39 / 0.37 ns
     - 0.30 / 0.33 ns

.. list-table:: Figures read from the fast grade's models, over the four port conditions (release 1.5)
   :header-rows: 1

   * - Corner
     - Clock-to-output
     - Largest setup needed
     - Largest hold needed
     - ``scan_out`` clock-to-output, shift
     - Largest ``scan_in`` setup / hold, shift
   * - ss_100C_1v60
     - 3.24 to 6.51 ns
     - 5.73 ns (``s_axil_araddr[5]``)
     - 1.76 ns (``ref_q[11]``)
     - 3.81 to 6.51 ns
     - 0.75 / 0.78 ns
   * - tt_025C_1v80
     - 1.74 to 3.45 ns
     - 2.77 ns (``s_axil_araddr[5]``)
     - 1.00 ns (``ref_q[11]``)
     - 2.02 to 3.45 ns
     - 0.36 / 0.45 ns
   * - ff_n40C_1v95
     - 1.15 to 2.22 ns
     - 1.55 ns (``s_axil_araddr[5]``)
     - 0.69 ns (``ref_q[11]``)
     - 1.33 to 2.22 ns
     - 0.24 / 0.32 ns

Setup and hold move by at most 0.08 ns over the four conditions and are given at their largest;
clock-to-output runs from its least at 0.05 ns and 5 fF to its most at 0.5 ns and 50 fF.

The figures include the block's clock tree, because the clocks propagate from the ports. At 20 MHz the
shift figures leave more than 40 ns of the 50 ns period, so hold at ``scan_in`` is what your scan routing
must watch. The fast grade's figures follow its tree (2.45 ns of insertion at ss, against 2.59 ns in
the 78 MHz grade): they are met by a top whose launching registers are clocked as late as the block's
own, as the port budgets assume.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Read ``spx_<corner>.lib`` in functional timing and ``spx_shift_<corner>.lib`` in scan shift, one library
per corner. Both sets model the same layout and parasitics, and differ in the constraints that they were
written from.

Every arc of the models holds the block's on-chip variation: cell and wire delays are derated by 0.95
early and 1.05 late, and the SRAMs' own delays by 0.90 and 1.10. The timing model as written leaves these
derates out of its clock-to-output tables, though its setup and hold carry them, so ``make views`` scales
those tables by the derates of the constraints and notes it in the file's second line. If your top level
derates every cell delay, set the derate of the ``spx`` cell to 1.0 (``set_timing_derate -cell_delay
-early 1.0`` and ``-late 1.0`` on ``[get_lib_cells spx*/spx]``), so that the block's derates are not
applied twice.

The models hold no clock uncertainty, so your own uncertainty applies to every path through the block's
ports. The block itself was signed off with 0.38 ns for setup and 0.05 ns for hold.

The models carry an ordinary recovery check of ``core_rst_n`` and ``reg_rst_n`` at the first synchronizer
stage, which is looser than the block's own bound of one core period from the port (12.82 ns, 10 ns in
the fast grade), clock latency not counted.
Liberty cannot express that bound, so keep it at your top level.

The shift models time ``test_mode``, ``scan_en`` and both resets as constants, since the shift
constraints hold them high. They have no checks in either set of models, so keep them static while you
shift. Drive both clocks at 20 MHz from one source in shift, rising together, as in operation.

The comparison with flat timing is made at the four port conditions above. Beyond them the models give
the timing tool's own tables, and the SRAMs remain typical-only at every corner.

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

.. list-table:: Mean clock latency from the port to the registers (sign-off, release 1.5)
   :header-rows: 1

   * - Layout
     - ``core_clk`` ss / tt / ff
     - ``reg_clk`` ss / tt / ff
   * - Frozen
     - 2.54 / 1.41 / 0.95 ns
     - 2.59 / 1.42 / 0.94 ns
   * - ECO
     - 2.66 / 1.48 / 0.99 ns
     - 2.67 / 1.46 / 0.98 ns

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time. Each is released inside
the block through a two-stage synchronizer in its own domain, so you may release them asynchronously.
The constraints bound each reset net to 12.82 ns from its port to the first synchronizer stage. Hold
``test_mode`` low in operation. When ``test_mode`` is high the reset ports drive the flops directly.

``core_rst_n`` also masks the ready outputs of a core-side AXI4-Lite transfer through the
asynchronous clear of a synchronizer on ``reg_clk``. Sign-off timing does not follow clear arcs, so
``make reset-hold-off`` (and ``eco-``, ``fast-``, ``compact-reset-hold-off``) reports this path at ss.
The ready outputs fall at most 7.47 ns after ``core_rst_n`` falls at ss in the ECO layout (frozen
7.24 ns, fast 6.93 ns, compact 5.93 ns, layouts of release 1.7). Add your own output budget
of the ready ports (10.3 ns in the block's constraints). A reset that falls later than the sum before
a ``reg_clk`` edge has no defined outcome for a handshake at that edge, because the master and the
block may then see different ready levels.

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
static drop at the workload's power is 0.300% (frozen) and 0.309% (ECO) of the supply, against a limit of
3%. Your grid's own drop adds to it, so share the SoC's limit between the two levels.

On the sign-off workload at tt the block draws 79.7 mW (frozen) and 81.0 mW (ECO), glitch power not
counted. The sign-off's goals hold these at 94.0 and 95.0 mW. Of this, 5.5 and 5.7 mW are the clock
network. 65 clock gates stop registers and SRAM ports in the cycles that don't load or select them, so
the figure depends on the traffic: the workload streams samples at the full rate and runs the transform
on every other frame (run record *Power recovery*).

The SRAMs have typical-only views, so their power is an estimate. Each port's clock runs only in the
cycles that select it, and on the workload the seven macros' Liberty power is 4.9 mW: 0.52 mW for each
delay RAM, 0.89 mW for each FFT RAM and 0.27 mW for the power RAM. The Liberty views charge every clock
edge alike, selected or not, so the saving from the port gates is an estimate too. The sign-off adds an
allowance of 6 mW for each macro, so the block is counted at 46.9 mW of macro power.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the 498 ``reg_clk`` flops and
chains 1 to 7 the ``core_clk`` flops, 716 or 717 each. In shift, hold ``test_mode`` and ``scan_en`` high
and both resets released. ``scan_en`` opens every clock gate of the block, the SRAM port gates
included. ``make scan-sim`` and ``make
scan-sim-eco`` shift through every chain of each layout's netlist.

Scan enable timing
------------------

The tester changes ``scan_en`` between the last shift edge and the capture edge, and back after the
capture, with both clocks at 20 MHz. Its net runs from the north-edge pin through a buffer tree to the SE
pin of every scan flop and the TE pin of every clock gate (pin SCE of the sdf, sedf and sdlclkp cells).
Both sign-off modes hold ``scan_en`` constant, low in ``func`` and high in ``shift``, so no sign-off check
times this net. The figures below are the project's own measurement.

``make scan-enable`` times each routed layout as its sign-off reads it: the DEF, the kit's cell Liberty
and the SRAMs' typical views, and the sign-off's own parasitics of each corner, one corner to a session.
Its constraints (``constraints/scan_enable.sdc``) are those of scan shift with ``scan_en`` left free at an
input delay of 0 against both clocks. Clocks propagate from the ports, and every time counts from the
clock edge at the ports with the ports driven by sky130_fd_sc_hd__buf_4, as in sign-off. Setup is taken at
ss_100C_1v60 with max RC and hold at ff_n40C_1v95 with min RC. Every delay carries the sign-off's derates
(0.95 early and 1.05 late, 0.90 and 1.10 on the SRAMs), and the window below includes its clock
uncertainty of 0.38 ns for setup and 0.05 ns for hold. The measurement covers every SE and TE pin and
fails unless it reaches exactly as many as the netlist holds.

.. list-table:: Extreme arrivals of ``scan_en`` (``make scan-enable`` on the layouts of release 1.7)
   :header-rows: 1

   * - Layout
     - SE / TE pins
     - Latest arrival at ss
     - Its clock arrival and setup
     - Earliest arrival at ff
     - Its clock arrival and hold
   * - Frozen
     - 5,513 / 65
     - 3.877 ns at ``u_fft.u_fft_ram1_0.u_read_gate.u_cell/SCE``
     - 2.033 ns, 0.379 ns
     - 0.532 ns at ``u_regs.g_coef_start[6].g_built.u_start_gate.u_cell/SCE``
     - 0.758 ns, -0.045 ns
   * - ECO
     - 5,513 / 65
     - 4.067 ns at ``u_fft.u_fft_ram1_0.u_read_gate.u_cell/SCE``
     - 2.155 ns, 0.406 ns
     - 0.529 ns at ``u_regs.g_coef_start[6].g_built.u_start_gate.u_cell/SCE``
     - 0.786 ns, -0.042 ns
   * - Fast
     - 5,513 / 79
     - 5.792 ns at ``u_fft.u_fft_ram1_0.u_read_gate.u_cell/SCE``
     - 2.146 ns, 0.375 ns
     - 0.521 ns at ``u_fft.product_rr[7]$_DFF_P_/SCE``
     - 0.948 ns, -0.068 ns
   * - Compact
     - 5,513 / 79
     - 4.689 ns at ``u_power.power_new[20]$_DFFE_PP_/SCE``
     - 2.270 ns, 0.465 ns
     - 0.409 ns at ``u_fft.operand_a_5[4]$_DFF_P_/SCE``
     - 0.910 ns, -0.050 ns

At each pin, ``scan_en`` must settle (late arrival + setup + uncertainty - early clock arrival) before a
clock edge at ss, and must not change until (late clock arrival + hold + uncertainty - early arrival)
after it at ff. The window below is the worst of these over every SE and TE pin, which is not always where
the extreme arrivals are. Because a clock gate's clock arrives about 1 ns ahead of the registers behind
it, a clock gate sets the settling time on the frozen, ECO and fast layouts.

.. list-table:: Steady window of ``scan_en`` around each ``core_clk`` and ``reg_clk`` edge at 20 MHz
   :header-rows: 1

   * - Layout
     - Settle before the edge
     - Steady after the edge, ff
     - Steady after the edge, ss
     - Free in the 50 ns cycle
   * - Frozen
     - 2.603 ns (``u_fft.u_fft_ram1_0.u_read_gate.u_cell/SCE``)
     - 0.412 ns (``u_regs.coef_start[346]$_SDFFE_PP0P_/SCE``)
     - 0.950 ns
     - 46.45 ns
   * - ECO
     - 2.697 ns (``u_fft.u_fft_ram1_0.u_read_gate.u_cell/SCE``)
     - 0.473 ns (``u_regs.coef_start[346]$_SDFFE_PP0P_/SCE``)
     - 1.096 ns
     - 46.21 ns
   * - Fast
     - 4.878 ns (``u_fir.g_bank[0].g_part[1].u_word_gate.u_cell/SCE``)
     - 0.433 ns (``u_lms.coef_im[0][0]$_SDFF_PP0_/SCE``)
     - 0.945 ns
     - 44.18 ns
   * - Compact
     - 3.283 ns (``u_fir.product[7][18]$_DFF_P_/SCE``)
     - 0.501 ns (``u_fft.operand_a_4[4]$_DFF_P_/SCE``)
     - 1.206 ns
     - 46.22 ns

Note that the hold side is wider at ss than at ff. Every delay is more than twice as long at ss, and so is
the time by which the clock arrives after the earliest ``scan_en``. The last column therefore counts the
ss hold side. On every layout ``scan_en`` may change from 1.5 ns after a clock edge until 4.9 ns before the
next one, which leaves 43.6 ns of each 50 ns cycle. Each layout writes ``scan_enable.txt`` and a
table of every pin (``scan_enable.csv``) to its ``reports`` folder, and each corner's session takes 17 to
27 s.

The compact layout is measured from its own sign-off's parasitics (``build/signoff/compact``) in the same way. ``make scan-enable-bad`` gives the measurement the frozen layout with a slow-corner SPEF that lacks
the ``scan_en`` net, and passes only if the measurement fails because that net has no parasitics.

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
kit-update-check`` holds each written file to its source and the banned list to exactly the derived set,
and ``make kit-update-check-bad`` shows it failing on six planted faults, among them a banned cell taken
off the list and an allowed cell added to it.

What the ECO changed
--------------------

Every banned cell of the release 1.5 frozen layout, 2,502 in all, took an allowed cell: inv_1 became
inv_2 in place, buf_1, clkbuf_1 and clkinv_1 their drive-2 cells (antenna loads clkbuf_2), the two
xnor3_1 cells an xor2_1 and an xnor2_1, and the xor3_1 cell two xor2_1. Hold was repaired to 0.1 ns at
ff with 89 buffers, 4,877 nets were rerouted and the rows were filled again. No cell moved more than
5.94 um from its frozen place (a port buffer that grew), and the ECO stage stops above 15 um. The clock
tree held no banned cell and is unchanged, and its skew rose from 0.38 to 0.41 ns (run record *Reset
hold-off*).

Fast grade
----------

The fast grade is the same block at 100 MHz on the updated kit: same ports, registers, behaviour at the
pins cycle for cycle, die, pin shapes, pin order and macro places, so it takes the 78 MHz block's place
in the SoC floorplan unchanged. Use it with the updated kit only. Its sign-off is ``spx-fast`` (run
records *Speed grade* and *Fast grade power and area recovery*).

**Clocks.** Drive ``core_clk`` at 100 MHz (10.00 ns) and ``reg_clk`` at 50 MHz (20.00 ns), divided by two
from the core clock's source, and scan shift at 20 MHz as before. The block times every path between the
two clocks as a single-cycle path of 10 ns, with no common clock path inside the block, so the two clock
pins must be aligned within 0.16 ns. That is what the sign-off's slacks between the clocks allow: 0.38 ns
of setup at ss (register file to correlator) and 0.17 ns of hold at ff (register file to the core's
interrupt-clear toggles), so ``reg_clk`` may arrive at most 0.16 ns before or after ``core_clk``. The
worst hold slack of the block as a whole is 0.03 ns at ff, on the west input ``ref_q[11]``. The reset
ports keep a bound of 10 ns to the first synchronizer stage.

.. list-table:: Mean clock latency from the port to the registers, fast grade (sign-off, release 1.5)
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 2.45 ns
     - 1.36 ns
     - 0.91 ns
   * - ``reg_clk``
     - 2.34 ns
     - 1.27 ns
     - 0.85 ns

**Budgets.** The budgets outside the block are those of the 78 MHz grade as absolute times, counted from
the mean clock arrival at the block's registers: west inputs arrive 5.8 ns after the clock, the east
outputs and the ready inputs have 6.4 ns outside, and the AXI4-Lite ports and ``irq`` 10.3 ns on the
20 ns ``reg_clk``. Inside, before the 0.38 ns of uncertainty, that leaves 4.2 ns of the core cycle for
west inputs, 3.6 ns for the east ports and 9.7 ns for the register interface. The derivation and the slack of each class are in
*Burford-SPX plan*, section Speed grade.

**Latencies.** As in the 78 MHz grade, counted in core cycles: one sample every 4 cycles (25 Msps at
100 MHz), observation to residual 6 cycles (60 ns) for every delivered sample, an LMS error in the
coefficients in use after 2 cycles, and one spectrum every 4,096 cycles (40.96 us). Every residual,
spectrum and report is bit-exact with the 78 MHz grade's.

**Power.** On the sign-off workload at tt and 100 MHz the block draws 93.8 mW, glitch power not
counted, of which 7.1 mW is the clock network and 48.2 mW the macros (6.2 mW from their Liberty views
and the sign-off's allowance of 6 mW each). At 100 MHz a macro draws about 7.7 mW, which puts the block
at about 106 mW. The sign-off holds this grade to 95.0 mW on the workload (release 1.2: 100.3 mW).

**IR.** The static drop at the workload's power with 6 mW per macro is 0.39% of the supply. The drop is
linear in the currents and grows at most by the ratio of the largest current increase, 7.7 / 6 = 1.28,
so with the macros at 7.7 mW it stays under 0.51%, against a limit of 3%. Feed the grid at the ends of
the met5 straps as for the 78 MHz grade.

**What the SoC must assume.**

- The updated kit, with its raised met1 to met4 capacitance and its banned cells; the fast layout holds
  none of them.
- The two clocks from one source, at 100 and 50 MHz, aligned at the pins within the 0.16 ns given under
  Clocks.
- Launching and capturing registers clocked as late as the block's own (the latencies above), as the
  port budgets and the models' hold figures assume.
- The models' hold figures up to 1.76 ns at ss (on ``ref_q[11]``), and your own clock uncertainty
  on top of the models.
- SRAM timing and power from typical-only views, with a 10% derate and the 6 mW allowance: estimates.
- Scan as in the 78 MHz grade: eight chains, ``make scan-sim-fast`` shifts through every chain of the
  fast netlist.

Compact derivative
------------------

The compact derivative is the 78 MHz block on the updated kit in a die a quarter smaller, for an SoC
floorplan that cannot give the block 4.66 mm². It has the same ports, registers, clocks, budgets and
behaviour at the pins, cycle for cycle, as the 78 MHz grade. Use
it with the updated kit only. Its sign-off is ``spx_compact`` (run record *Compact derivative*).

**Outline and pins.** The die is 2,640.40 x 1,319.20 um (3,483,216 um²) with the core at (10.12, 10.88) to
(2,630.28, 1,308.32) um. Every pin is on the same edge, in the same order, on the same layer and with the
same shape as in the released outline; only the positions follow the smaller die. The pin table with
positions is written by ``make views`` (``build/spx-compact/views_out/spx.pins.csv``).

.. list-table:: Pin groups of the compact layout
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - met3
     - 58 stream inputs, centred on the west band
     - 174.4 um
   * - East
     - met3
     - 100 stream outputs and ready inputs, centred on the east side of the band
     - 302.9 um
   * - South
     - met2
     - 107 AXI4-Lite and ``irq`` pins, centred on the south-east quadrant
     - 219.4 um
   * - North
     - met2
     - 20 reset, test and scan pins in the north-west channel, x = 751.9 to 791.4 um
     - 39.3 um
   * - North
     - met2
     - ``core_clk`` and ``reg_clk`` in the channel of FFT pair 0, x = 1,319.1 and 1,321.4 um
     -

.. list-table:: Macro places of the compact layout (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - ``u_delay_buffer.u_delay_ram0``
     - (50.14, 846.96)
     - R0
   * - ``u_fft.u_fft_ram0_0``
     - (810.06, 866.00)
     - R0
   * - ``u_fft.u_fft_ram0_1``
     - (1,350.56, 866.00)
     - R0
   * - ``u_power.u_power_ram``
     - (1,907.16, 846.96)
     - R0
   * - ``u_delay_buffer.u_delay_ram1``
     - (50.14, 56.00)
     - MX
   * - ``u_fft.u_fft_ram1_0``
     - (810.06, 56.00)
     - MX
   * - ``u_fft.u_fft_ram1_1``
     - (1,350.56, 56.00)
     - MX

**Clocks and budgets.** As for the 78 MHz grade: ``core_clk`` at 12.82 ns, ``reg_clk`` at 25.64 ns divided
by two from the same source, shift at 50 ns, and the port budgets counted from the mean clock arrival at
the registers. The mean arrival at ss is 2.46 ns for ``core_clk`` and 2.40 ns for ``reg_clk`` (2.66 and
2.67 ns on the ECO layout), with 0.30 ns of skew and 0.13 ns of port skew.

**Power and IR.** On the sign-off workload at tt the block draws 81.95 mW, glitch power not
counted, of which 5.7 mW is the clock network and 46.9 mW the macros (the sign-off's allowance of 6 mW each and their
Liberty views). The static drop with 6 mW per macro is 0.33% of the supply (0.31% on the ECO layout).
Feed the grid at the ends of its met5 straps on the west and east core edges: 47 straps of ``vccd1`` and
48 of ``vssd1``, 1.6 um wide, each net every 27.2 um (``vccd1`` from y = 38.08 um, ``vssd1`` from
y = 24.48 um), fed at x = 10.62 and 2,629.78 um. ``signoff/compact_power.toml`` lists every feed point.

**Scan.** Eight chains as in the other layouts, ``make scan-sim-compact`` shifts through every chain of
the compact netlist, and the scan enable window is given in section Scan enable timing.

**What the SoC must assume.** The same as for the ECO layout, with the compact die and pin positions. The
layout meets the derivative's own targets: insertion 2.465 ns (2.50 ns), skew 0.299 ns (0.30 ns, a
margin of 1 ps) and power 81.95 mW (82.0 mW) (run record *Compact clock tree*).

