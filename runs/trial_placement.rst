Trial placement
===============

The first full-size netlists were taken through floorplan, scan-flop swap, global placement, scan
stitching, repair and detailed placement at 78 MHz, with OCV derates, uncertainty and the clock
gates in, at ``TAPS`` = 8 (the planned value) and at ``TAPS`` = 11 (the sized value).

.. image:: trial_placement.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS = 8
     - TAPS = 11
   * - Logic cells (synthesis)
     - 30,701
     - 37,051
   * - Flops, all scan
     - 4,823
     - 5,509
   * - Die
     - 2,984 x 1,504 um
     - 3,038 x 1,531 um
   * - Utilisation after placement
     - 45.6%
     - 46%
   * - WNS / TNS at ss, ideal clocks
     - +0.767 / 0 ns
     - +0.630 / 0 ns
   * - WNS at ff
     - +4.530 ns
     - +4.682 ns
   * - Hold WNS, ideal clocks
     - +0.037 ns
     - +0.038 ns
   * - Global-route estimate
     - 15 gcell edges over
     - 57 gcell edges over

Worst setup paths at ``TAPS`` = 11 (ss):

.. code-block:: text

   u_power.new_aligned[0] -> u_power.acc_sum[17]        +0.630  aligned add, 11 full-adder carries
   u_fir.res_data[15]     -> u_lms.step_re[1][23]       sign select and step add
   u_control.slot_phase   -> u_fir.product[*][*]        operand select and 16x16 multiply

At ``TAPS`` = 8 the worst path was ``u_control.slot_phase[4]`` to ``u_fir.product[2][30]`` at
+0.767 ns, where the operand select by slot phase and the multiply share one stage.

Diagnosis. Timing is met at placement with about 0.6 ns to spare. The placer gathers the logic into
one dense block in the middle of the band, away from the west delay macros and the east pins (see
the picture), because the filter, LMS and FFT are strongly connected to each other and weakly to
the edges. The congestion estimate shows only small horizontal overflows inside that block. The
plan asks for 0.3 ns of setup slack on macro read paths and long wires before the kit update, so
the clock tree and routing runs must keep the filter's multiply stage and the power pass's aligned
add in view.

What was not run: clock tree, routing and any sign-off timing with extracted parasitics. The
placed figures use ideal clocks.
