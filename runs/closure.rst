Closure under the full limits
=============================

The routed block was closed again under the whole specification, as the frozen layout from which the
kit-update ECO starts. The locked limits gained two goals, a die area between 4,650,000 and
4,676,000 um² and an LMS update latency of at most 8 cycles. The RTL is unchanged (frozen at ad70dec).
The layout was built by ``make`` at commit 82f79fc, and the sign-off run that read it is recorded in
``runs/signoff.csv``.

.. image:: final_layout.png
   :width: 700

What changed
------------

* The core and die are frozen numbers in the block's setup, derived once in the plan (*Burford-SPX
  plan*, section Floorplan). The floorplan stops when the netlist would give less than 45.5% or more
  than 46.5% utilization in that core.
* The clock pins moved from the widest free stretch of the north edge (x = 850 um) into the channel
  between the two north FFT memories (x = 1,519 um), and the clock tree takes only cells of drive 2 and
  up (*Burford-SPX plan*, section Clock tree).
* The testbench measures the LMS update latency (*Burford-SPX verification*, section LMS update
  latency).
* Every own check that ``make signoff`` runs has a planted fault in the sign-off configuration.

Clock tree
----------

Each tree was built on the same placement and judged after the tree and after global routing with
repair. Figures are the flow's own: register clock arrivals at the slow corner, spread between the
earliest and the latest register, cells driving clock nets, and clock power at the slow corner with
the timer's default activity. The present tree is the one of the first full pass, with the tree
builder's default cell choice.

.. list-table:: After the tree
   :header-rows: 1

   * - Tree
     - Mean insertion, ``core_clk`` (ns)
     - Spread (ns)
     - Clock cells
     - Clock power (mW)
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - Present: default cells, pins at x = 850 um
     - 2.876
     - 0.095
     - 756
     - 5.55
     - +0.736
     - +0.102
   * - clkbuf_8 and clkbuf_16 only, leaf clkbuf_8, 24 sinks, 300 um between buffers
     - 5.52 (tree builder's figure)
     - 0.294
     - 847
     -
     -
     -
   * - The same with clkbuf_4 leaves
     - 5.10 (tree builder's figure)
     - 0.324
     -
     -
     -
     -
   * - Drive 2 and up, pins at x = 850 um
     - 2.685
     - 0.077
     - 545
     - 5.50
     - +1.080
     - +0.100
   * - Drive 2 and up, pins in the north channel (kept)
     - 2.574
     - 0.062
     - 605
     - 5.58
     - +0.935
     - +0.101

.. list-table:: After global routing and repair
   :header-rows: 1

   * - Tree
     - Mean insertion, ``core_clk`` (ns)
     - Spread (ns)
     - Clock power (mW)
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - Present
     - 3.005
     - 0.339
     - 5.83
     - +0.797
     - +0.114
   * - Drive 2 and up, pins at x = 850 um
     - 2.777
     - 0.290
     - 5.76
     - +1.039
     - +0.122
   * - Drive 2 and up, pins in the north channel (kept)
     - 2.677
     - 0.294
     - 5.86
     - +0.971
     - +0.117

The trees built only from clkbuf cells were twice as deep (16 to 18 levels) and reached 5.4 ns, because
a buffer is two inverter stages and the tree builder could no longer use the clock inverters for the
trunk; they were not taken further. The default cell choice spent its drive-1 buffers as balancing
delays behind the clock gates, which are slow and load-sensitive. Taking them away shortened the tree by
0.19 ns and removed 211 cells. Moving the pins took another 0.10 ns at global route, less than the
0.4 ns that the shorter trunk promised, because the gated branches and not the trunk set most of the
insertion. The kept tree has 60 more cells than the one with the pins at x = 850 um, since the trunk now
splits east and west at once, and 0.1 mW more clock power at global route (under 2%), against 0.1 ns less
insertion that the kit update's met3 and met4 capacitance acts on.

Worst paths by class
--------------------

``make paths`` reads the 20 worst setup paths at ss and the 20 worst hold paths at ff of the routed
layout, in mode func, with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Paths
     - Worst slack (ns)
     - Longest path wire (um)
     - Wire delay on the path
   * - Setup, ss
     - unit to unit
     - 20
     - +0.853
     - 1,859
     - at most 0.063 ns
   * - Hold, ff
     - port
     - 12
     - +0.129
     - 246
     - at most 0.004 ns
   * - Hold, ff
     - scan
     - 8
     - +0.140
     - 21
     - 0

.. code-block:: text

   1  0.853  unit to unit  u_power    u_power  10.671  0.001  192.6   u_power.new_aligned[0] -> u_power.acc_sum[17]
   3  0.924  unit to unit  u_control  u_fir    10.660  0.043  1231.4  u_control.slot_phase[3] -> u_fir.bank_sum[1][1][19]
   7  0.947  unit to unit  u_control  u_fir    10.419  0.063  1842.5  u_control.slot_phase[3] -> u_fir.product[5][27]
   1  0.129  port          (port)     u_input   0.117  0.001  200.9   ref_q[0] -> u_input.ref_data[16]

Setup is set by unit-to-unit paths inside the power accumulation, the filter's products and sums, and
the FFT butterfly, all of them adder and multiplier chains with 10.4 to 11.0 ns of cell delay. The
longest wires are the slot strobe from ``u_control`` to the filter's product registers, up to 1.9 mm,
but their wire delay is under 0.07 ns, and the wire's load shows mainly in the driving cells' delay.
Hold is set by the west input ports into the input registers and by scan shift paths between
neighbouring flops. No macro read, macro write or crossing path is among the worst 20. No path has less
than 0.3 ns of setup and more than 500 um of wire, so the plan's reserve for the kit update holds
without a fix, and the impact run confirmed it (run record *Kit-update ECO*).

Sign-off
--------

.. list-table:: First full pass and closure, sign-off figures
   :header-rows: 1

   * - Figure
     - First full pass (364932a)
     - Closure (82f79fc)
   * - Setup slack at ss / tt / ff
     - +0.816 ns at ss
     - +1.010 / +3.809 / +4.728 ns
   * - Hold slack at ss / tt / ff
     - +0.076 ns at ff
     - +0.519 / +0.240 / +0.125 ns
   * - Clock insertion at ss (``reg_clk``) / at ff
     - 2.92 ns / not recorded
     - 2.66 / 0.99 ns
   * - Clock skew / port skew / clock slew
     - 0.298 ns / 0.158 ns / 105 ps
     - 0.293 ns / 0.186 ns / 104 ps
   * - Clock power
     - not recorded
     - 6.93 mW
   * - Power on the workload
     - 99.6 mW
     - 99.4 mW
   * - Die area
     - 4,663,112 um²
     - 4,663,112 um²
   * - Utilization
     - 45.9%
     - 45.85%
   * - LMS update latency
     - not measured
     - 2 cycles
   * - Logic cells
     - 37,343
     - 37,343

The verdict of the whole run is in the README's results table. The own checks (scan shift on both
netlists, four-state reset, final floorplan and outline, cell count by unit, kit update, feed points,
banned cells, macros, twiddle ROM) each fail on their planted fault in the sign-off's ``faults`` check;
scan shift and four-state plant theirs only at a release, since each takes minutes.

Not done
--------

* The LMS update latency is measured in the ``lms`` run, not in ``workload``. The bench may not look
  inside the design, so the latency is timed at the pins by aimed coefficient reads, which would change
  the workload's traffic, cycle count and power activity.
* The worst-path classes come from the flow's extraction and timer, not from the sign-off's, whose
  setup at ss reads 0.16 ns better.
