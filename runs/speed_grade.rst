Speed grade
===========

The fast grade runs ``core_clk`` at 10.00 ns (100 MHz) and ``reg_clk`` at 20.00 ns on the updated kit,
in the 78 MHz block's outline and with its pins and macro places. It was built from the RTL of the
78 MHz grade (RTL freeze 903aa49) with the synthesis target at 10 ns, and signed off without an RTL
change and without an ECO stage. This record gives the trial at placement, the decision that it led
to, the three routed layouts and why each was replaced, and the final layout's sign-off. Commits:
38a1da4 (the fast variant of the flow and of the sign-off), 8aa291a (loop stages in the class table),
f55116d and a3a18d5 (port nets held), c858c6b (views of the fast layout). Slacks are setup at ss,
1.60 V, 100 C, unless a row says otherwise.

Trial at 10 ns through placement
--------------------------------

``make fast-place`` synthesized the RTL for 10 ns with the updated kit's banned cells kept out and its
technology LEF, floorplanned into the frozen outline and placed with the raised wire capacitance.
Synthesis estimated the clock as met with 0.02 ns to spare, and built 43,117 cells (42,631 logic
cells, 5,509 flops) against 35,664 (35,408) for 12.82 ns. Placement, with ideal clocks, the scan
flops, the clock gates, the derates and the uncertainty in, ended at -0.029 ns, 0.3% of the period,
with 201 gcell edges over the adjusted capacity, all with free tracks.

``make fast-classes`` tables the worst path into every endpoint by class
(``flow/scripts/classes.tcl``, scan enable held low as in the functional sign-off mode). Placed, the
classes stood as follows, worst first::

   class                          endpoints  slack_ns  worst path
   loop t+4..7: products                704    -0.029  u_control.slot_phase[3] -> u_fir.product[0][29]
   loop t+2: LMS step                  1452     0.199  u_fir.sample[3][18] -> u_lms.step_re[2][10]
   FFT butterfly and control           1345     0.217  u_fft.operand_b_3[8] -> u_fft.product_rr[28]
   ready inputs                          10     0.255  spur_ready -> u_spur_out.pending[2]
   correlator                           609     0.305  u_delay_buffer.u_delay_ram0.read_data[15] -> u_correlator.sum_im[18]
   power pass                           821     0.308  u_power.square_in[1] -> u_power.square[28]
   east outputs                          98     0.311  u_residual_out.res_tdata[15] -> res_tdata[15]
   loop t+5..8: bank sums               588     0.334  u_control.slot_phase[3] -> u_fir.bank_sum[66]
   loop t+1: residual                    64     0.466  u_fir.parity -> u_fir.res_data[31]
   loop t+3: coefficients              1405     0.469  u_lms.coef_re[3][0] -> u_lms.coef_re[3][20]
   west inputs                           58     0.785  ref_valid -> u_input.ref_valid_q
   clock gate enables                    79     1.011  spur_ready -> u_spur_out.u_queue_gate
   macro inputs                         329     1.466  u_input.obs_valid_q -> u_delay_ram0.u_macro/addr0[4]
   register interface ports             523     1.697  s_axil_araddr[5] -> u_regs.s_axil_rdata[17]
   macro read data                      224     1.963  u_fft_ram1_0.u_macro/dout1[20] -> u_fft_ram1_0.read_data[20]

(register names shortened; the remaining classes, such as reset recovery and the spur link, had
2.5 ns or more). Only one endpoint class was negative, by 29 ps, and it is the loop's product stage,
which must not be split. Its path runs from the slot phase through the operand and sign selects into
the multiplier, 9.2 ns of data arrival against 9.1 ns required with ideal clocks.

Decision
--------

No RTL change. The bar set for the trial, placed timing within about 5% of the period with scan,
gates, derates and uncertainty in, was met at the first placement, and every class that the plan
budgets apart met with margin: the ready inputs had 0.26 ns to a plain flop and 1.01 ns to a clock
gate, the AXI4-Lite read address 1.70 ns, the delay buffer's port gates over 1.5 ns and the macro read
data 1.96 ns. The product stage was the one path to watch. The plan's remedy for it is a registered
copy of the slot phase beside each multiplier, and it was kept in reserve rather than built, because
a change to the RTL would also rebuild and re-sign the 78 MHz grade for a 29 ps miss that the tree and
the repair after it were expected to recover. The routed layout confirmed that (below). The changes
that the design review planned for the read address, the ready gates and the delay buffer's
acceptance logic were therefore not made; their paths are listed in the tables here.

Routed layouts
--------------

``make fast`` takes the placement through the clock tree, routing, fill and the GDS in about one and a
half minutes on eight threads. Three routed layouts were made, from the same RTL and placement
settings.

.. list-table::
   :header-rows: 1

   * - Layout (commit)
     - Sign-off
     - Setup ss / hold ff (ns)
     - What it showed
   * - First (38a1da4)
     - SIGNOFF PASS, 31 checks
     - +0.582 / +0.106
     - The fast views' comparison with flat timing failed on two inputs
   * - Second (f55116d)
     - SIGNOFF FAIL, electrical
     - +0.486 / +0.086
     - Slew of 1.66 ns on the two select pins of ``test_mode`` against 1.5 ns
   * - Final (a3a18d5)
     - SIGNOFF PASS, 31 checks
     - +0.509 / +0.096
     - Record run; every view reads back and compares within tolerance

**Port nets.** Compared with flat timing, the first layout's models asked 33 ps too little setup of
``s_axil_wdata[9]`` and 20 ps too little of ``s_axil_wdata[6]`` at ss with a 0.5 ns input
transition, against a limit of 11.6 ps, and the error was there at the tables' own index points, so
it was not interpolation. Both port nets ran about 600 um into the core (119 and 85 fF), and a
lumped pin capacitance cannot carry the transition lost along such a wire. The timing-driven
placement's rebuffering had put a buffer of its own deep in the core on nine port nets, and
``buffer_ports`` leaves a port that already drives a buffer alone. The fix puts a buffer beside the pin
of every input whose net reaches more than 50 um after placement (six of them), holds every port net
against repair, and stops the flow at placement and at the final database if a port net still
reaches farther. The check failed on the first layout before the fix. In the 78 MHz layouts three
port nets reach 290 to 330 um (``obs_i[1]``, ``obs_q[3]``, ``core_rst_n``); their models compare within
tolerance, and those layouts stay frozen.

**test_mode.** Holding every port net also kept repair from buffering ``test_mode``, which drives two
multiplexer selects across the die, and the second layout failed the sign-off's slew limit on them.
``test_mode`` is constant in every mode and has no timing to model, so it was taken out of the hold.

**Clock tree.** From the same tree settings, the final layout's tree came out two levels deeper than
the first layout's: 3.02 ns of insertion at ss against 2.65 ns, the same 0.41 ns of skew, and 0.28 ns
of port skew against 0.22 ns, close to the sign-off's bound of 0.3 ns. Only the port buffers moved
between the two placements, and why the tree builder went deeper was not traced. The deeper tree costs
0.38 mW of clock power. Setup at sign-off fell from +0.582 to +0.509 ns, of which the derate on the
longer insertion accounts for about 0.04 ns.

The flow's own slack at each stage of the final layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ff (ns)
   * - Placement (ideal clocks)
     - -0.029
     - +0.142
   * - Clock tree and repair
     - +0.492
     - +0.102
   * - Global route and repair
     - +0.435
     - +0.101
   * - Final, the flow's extraction
     - +0.327
     - +0.120

Detailed routing ended with no violation, and the flow's extraction read about 0.18 ns worse than the
sign-off's.

Sign-off
--------

``make fast-signoff-verdict SIGNOFF_DEFS=--record`` ran the whole sign-off of ``spx-fast`` on the final
layout and recorded its figures in runs/signoff.csv (commit cc2cfc8). Its timing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
   * - ``func``
     - +0.509 / +1.811 / +2.280
     - +0.357 / +0.180 / +0.096
   * - ``shift``
     - +22.109 / +23.112 / +23.492
     - +0.357 / +0.180 / +0.096

The class table on the sign-off's own slow-corner parasitics (``make fast-classes`` and
``6_final.classes.signoff.txt``) gives the before and after of each class:

.. list-table:: Worst setup slack by class, placed and at sign-off (ns)
   :header-rows: 1

   * - Class
     - Placed
     - Sign-off
     - Worst path at sign-off
   * - Loop t + 1, residual
     - +0.466
     - +0.897
     - ``u_fir.parity`` to ``u_fir.res_data[14]``
   * - Loop t + 2, LMS step
     - +0.199
     - +0.754
     - ``u_fir.sample[3][17]`` to ``u_lms.step_re[2][14]``
   * - Loop t + 3, coefficients
     - +0.469
     - +0.647
     - ``u_lms.step_im[8][0]`` to ``u_lms.coef_im[8][30]``
   * - Loop t + 4 to t + 7, products
     - -0.029
     - +0.684
     - ``u_control.slot_phase[3]`` to ``u_fir.product[5][30]``
   * - Loop t + 5 to t + 8, bank sums
     - +0.334
     - +0.615
     - ``u_control.slot_phase[3]`` to ``u_fir.bank_carry[135]``
   * - Power pass
     - +0.308
     - +0.768
     - ``u_power.square_re[0]`` to ``u_power.power_new[21]``
   * - FFT butterfly and control
     - +0.217
     - +0.692
     - ``u_fft.twiddled_re[0]`` to ``u_fft.write_data[0][15]``
   * - Delay buffer
     - +0.336
     - +0.554
     - ``u_correlator.corr_lag_read[0]`` to ``u_delay_buffer.corr_address[9]``
   * - Macro read data
     - +1.963
     - +2.109
     - ``u_fft_ram1_1`` ``dout1[1]`` to its read-data register
   * - Macro inputs
     - +1.466
     - +1.888
     - ``u_input.run_q`` to ``u_delay_ram0`` ``csb0``
   * - West inputs
     - +0.785
     - +1.103
     - ``ref_q[9]``
   * - East outputs
     - +0.311
     - +0.619
     - ``res_tdata[15]``
   * - Ready inputs to flops
     - +0.255
     - +0.633
     - ``spur_ready`` to ``u_spur_out.next_rank[2]``
   * - Clock gate enables
     - +1.011
     - +0.529
     - ``spur_ready`` to the spur queue's gate
   * - Register interface ports (``reg_clk``)
     - +1.697
     - +1.457
     - ``s_axil_araddr[3]`` to ``u_regs.s_axil_rdata[16]``
   * - Correlator (from ``reg_clk`` registers)
     - +0.305
     - +0.507
     - ``u_regs.cfg_corr_lag_start[0]`` to ``u_correlator.lag_last[5]``
   * - Reset recovery
     - +2.500
     - +1.810
     - ``u_core_reset_sync.stages[1]`` to ``u_fir.parity``

The class script runs in the layout tool on the flow's database with the sign-off's SPEF. On the
output ports it reads about 0.24 ns below the timer that the sign-off uses on the sign-off's own
database (``res_tdata[15]`` +0.619 against +0.86 ns), and on the first layout it read ``scan_out[5]``
0.21 ns low the same way; the cause was not traced, so the sign-off's own figures are the ones quoted
as the result. The ready gates read +0.67 ns (``res_tready``) and +0.53 ns (``spur_ready``), and the
delay buffer's port gates +1.53 ns.

With no negative slack in any mode or corner there was nothing for an ECO stage to fix, so the fast
grade has none. The worst hold, +0.096 ns at ff, is at the flow's hold margin of 0.1 ns.

The end of the sign-off's log::

   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=4 bench_cycles_per_spectrum=4096 bench_residual_latency_max_cycles=6
   ... power_mw=100.29 period_ns=10 setup_slack_ns=0.50904 hold_slack_ns=0.096081 ...
   SIGNOFF PASS spx-fast: 31 passed; not applicable: rebuilt, levels, record

Other figures of the same run: utilization 46.91% of the frozen core (cells, taps and macros), 53,650
placed cells with 477,300 um² of cell area, 2,697 mm of signal wire, IR drop 0.421% on ``vccd1`` and
0.417% on ``vssd1``, insertion delay 3.02 / 1.66 / 1.11 ns at ss / tt / ff (``core_clk``) and 2.98 /
1.63 / 1.08 ns (``reg_clk``), skew 0.41 ns, port skew 0.28 ns, no DRC, LVS, antenna or router fault.
The frozen layout's outline, pin shapes and pin order held (the sign-off's ``frozen`` check), and the
seven macros sit where the frozen layout has them (``make fast-macros-check``).

Views
-----

``make views`` built and read back the final fast layout's views with those of the other two layouts:
85 of 85 checks each, with every model compared with flat timing at input transitions of 0.05 and
0.5 ns and loads of 5 and 50 fF. The worst model-minus-flat differences of the fast layout were
+1.7 ps on setup, +1.0 ps on hold and +7.3 / -6.4 ps on clock-to-output, within 5 ps + 1%.

Cells and power
---------------

Synthesis at 10 ns grew the logic by a fifth, most of it in the canceller's multipliers and adders:

.. list-table:: Logic cells by unit after synthesis (``make unit-sizes``, ``make fast-unit-sizes``)
   :header-rows: 1

   * - Unit
     - 78 MHz grade
     - Fast grade
   * - ``u_fir``
     - 10,539
     - 15,102
   * - ``u_lms``
     - 11,797
     - 13,292
   * - ``u_fft``
     - 4,614
     - 5,420
   * - ``u_regs``
     - 2,274
     - 2,301
   * - ``u_peak``
     - 2,083
     - 2,194
   * - ``u_power``
     - 1,398
     - 1,542
   * - ``u_correlator``
     - 843
     - 903
   * - ``u_spur_out``
     - 754
     - 758
   * - ``u_delay_buffer``
     - 547
     - 568
   * - Others (``u_control``, ``u_input``, ``u_residual_out``, reset synchronizers)
     - 559
     - 551
   * - Total
     - 35,408
     - 42,631

Power on the sign-off workload at 100 MHz (tt, glitches not counted, SRAMs at their Liberty figures
plus the locked allowance of 6 mW each), grouped by ``scripts/power_groups.py`` from the record run's
``power/instances.tsv``:

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - Frozen, 78 MHz (release 1.1)
     - Fast, 100 MHz
   * - SRAMs, Liberty
     - 4.86
     - 6.21
   * - SRAM allowance
     - 42.00
     - 42.00
   * - Flops with an enable multiplexer
     - 0.94
     - 1.16
   * - Other flops
     - 7.91
     - 10.41
   * - Clock gates
     - 0.21
     - 0.35
   * - Clock tree
     - 5.26
     - 7.51
   * - Repair buffers
     - 4.64
     - 9.59
   * - Other buffers
     - 1.81
     - 4.92
   * - Other logic
     - 12.13
     - 18.14
   * - Total
     - 79.76
     - 100.29

Standard cells alone draw 52.1 mW at 100 MHz against 32.9 mW at 78 MHz: 1.28 times for the clock and
1.24 times for the larger netlist and its buffers. By unit, the canceller filter takes 27.1 mW
(repair buffers 5.6 mW, other buffers 3.7 mW), the FFT 8.2 mW, the LMS 7.7 mW, the delay buffer
1.8 mW, the power pass 1.4 mW and the rest 6.0 mW. With the macros at the 7.7 mW each that they draw
at 100 MHz, in place of the 6 mW allowance, the total is about 112 mW. The fast grade has 79 clock
gates against 65 in the 78 MHz grade: the 44 of the RTL and 35 that synthesis adds for register banks
with a load enable.

Not done
--------

- No RTL change and no ECO stage were needed, so there was no burn-down of violations by class.
- The product stage's recovery from placement to sign-off was not split between the tree and the
  repair after it, and the deeper tree of the final layout was not explained.
- The class script's 0.2 ns difference from the sign-off's timer on output ports was not traced.
- The SRAM timing and power are estimates from typical-only views, as in the 78 MHz grade.
