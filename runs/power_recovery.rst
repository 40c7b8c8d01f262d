Power recovery
==============

Release 1.1 lowers the block's power on the sign-off workload from 99.40 to 79.76 mW on the frozen
layout and from 100.91 to 81.14 mW on the ECO layout, with every limit of release 1.0 still met and the
same clocks, uncertainty, derates, port budgets, outline, pins and macro places. The figures are the
sign-off's ``power_mw`` (workload at tt, corner tt_025C_1v80) from the record runs of commit 975e2b1. The
power check's note applies to all of them: activity comes from a run without cell delays, so glitch
power is left out. The SRAM figures are estimates from typical-only views.

Every change was judged by the power check's per-instance table (``power/instances.tsv``), grouped by
``scripts/power_groups.py``, for example::

   python3 scripts/power_groups.py --instances build/signoff/full/power/instances.tsv \
       --netlist build/spx/6_final.v --allowance-mw 42 --power-mw 79.76 --nets 20

It sorts cells into classes by master, name and clock connectivity, and gives each unnamed cell the unit
of the register that it feeds. Its classes add up to the sign-off's total within 0.01 mW on all four
layouts below.

Where the power went
--------------------

.. list-table:: Power by class on the workload (mW)
   :header-rows: 1

   * - Class
     - Frozen 1.0
     - Frozen 1.1
     - ECO 1.0
     - ECO 1.1
   * - SRAMs, Liberty power
     - 18.57
     - 4.86
     - 18.57
     - 4.87
   * - SRAM allowance, 6 mW each
     - 42.00
     - 42.00
     - 42.00
     - 42.00
   * - Flops with an enable multiplexer
     - 4.73 (1,235)
     - 0.94 (605)
     - 4.82
     - 0.95
   * - Other flops
     - 7.91 (4,274)
     - 7.91 (4,904)
     - 7.99
     - 8.05
   * - Clock gates
     - 0.10 (28)
     - 0.21 (65)
     - 0.10
     - 0.21
   * - Clock tree
     - 6.80 (601)
     - 5.26 (568)
     - 7.10
     - 5.49
   * - Repair buffers (``rebuffer*``)
     - 5.43 (3,541)
     - 4.64 (3,369)
     - 5.88
     - 5.03
   * - Other buffers
     - 2.11
     - 1.81
     - 2.30
     - 1.98
   * - Other logic
     - 11.75
     - 12.13
     - 12.15
     - 12.56
   * - ``power_mw``
     - 99.40
     - 79.76
     - 100.91
     - 81.14

Cell counts are in brackets. Without the SRAMs and their allowance the standard cells went from 38.83
to 32.90 mW on the frozen layout (-15.3%) and from 40.34 to 34.27 mW on the ECO layout (-15.0%).

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - Unit
     - Frozen 1.0
     - Frozen 1.1
     - ECO 1.0
     - ECO 1.1
   * - ``u_fir``
     - 17.77
     - 15.54
     - 18.46
     - 16.16
   * - ``u_fft``
     - 5.76
     - 5.54
     - 6.03
     - 5.79
   * - ``u_lms``
     - 5.33
     - 5.41
     - 5.50
     - 5.58
   * - ``u_spur_out``
     - 2.17
     - 0.18
     - 2.20
     - 0.19
   * - ``u_regs``
     - 1.21
     - 0.58
     - 1.22
     - 0.60
   * - ``u_control``
     - 1.10
     - 0.58
     - 1.14
     - 0.61
   * - ``u_delay_buffer``
     - 1.07
     - 1.12
     - 1.11
     - 1.16
   * - ``u_power``
     - 1.06
     - 1.01
     - 1.11
     - 1.05
   * - ``u_residual_out``
     - 0.63
     - 0.40
     - 0.64
     - 0.42
   * - ``u_peak``, ``u_input``, ``u_correlator``
     - 1.45
     - 1.54
     - 1.52
     - 1.61
   * - Reset synchronizers
     - 0.31
     - 0.05
     - 0.33
     - 0.05
   * - Ports and top
     - 0.96
     - 0.95
     - 1.07
     - 1.05

Three causes were confirmed on the release 1.0 grouping.

Enable flops without a clock gate. 728 of the 1,235 sedfxtp flops sat on free-running clocks. The
filter products (352 flops, 2.56 mW, one enable net to 352 pins) and the spur queue (287 flops,
1.10 mW) were most of them. Synthesis gated only the SRAM read-data registers (21 gates on 224 bits) and
took no enable of these banks, so the plan's gating by synthesis was not met there.

SRAM clocks. Each macro clock pin draws the same energy at every edge whether or not the port is
selected, and the workload selects a port in 12% (power RAM), 23% (delay RAMs) and 29% (FFT RAMs) of
cycles. The seven macros drew 18.57 mW of Liberty power.

Repair buffers. 2,066 of the 3,541 repair buffers head from nets that never switch on the workload
(the scan enable tree, configuration and tie nets) and cost 0.23 mW. 445 buffer 87 control nets of more
than 24 loads (1.43 mW). The largest are the filter's two operand selects, which switch every cycle
(48 and 46 buffers, 0.37 and 0.16 mW), and its product enable (25 buffers). The other 1,030 buffer long data wires of 24 loads or fewer (3.77 mW). Of their 5.43 mW, 4.87 mW
is the switching of the wires that they drive, which stays if they go. They come from the timing-driven
global placement, which keeps its buffering (5% of cell area), and from the fanout limit of 24 in the
constraints, not from setup repair. Setup had 1.01 ns of slack at ss.

Changes kept
------------

Bank and port clock gates (RTL, commit 903aa49). The filter products, each filter bank word, the spur
queue and link word, the residual stages and east register, each drop counter and each coefficient
start value got a gate of their own, and each SRAM wrapper clocks a port only in the cycles that select
it (plan, section Scan and clock gating). The clock tree fell by 1.54 mW, the enable flops by 3.79 mW,
the SRAMs by 13.71 mW, and the filter's product enable now drives one gate in place of 352 flops and
25 repair buffers. Every output is
unchanged: the testbench passes on the locked cases, and equivalence, coverage and mutants pass.

.. list-table:: Flops by kind and clock
   :header-rows: 1

   * - Flops
     - Release 1.0
     - Release 1.1
   * - Enable multiplexer, behind a clock gate
     - 507
     - 548
   * - Enable multiplexer, free-running clock
     - 728
     - 57 (0.28 mW)
   * - Plain, behind a clock gate
     - 2,893
     - 4,412
   * - Plain, free-running clock
     - 1,381
     - 492 (1.56 mW)

Placement density stays at 0.5. Denser placement saved 1.3 to 1.9 mW before the SRAM gates, but after
them the three densities were within 0.8 mW of each other, and the ECO then moved cells 15.1 um (0.7)
and 28.3 um (0.85) in the densest part of the filter, against the bound of 15 um (plan, section Timing
budgets). At 0.5 the largest move is 8.16 um.

Tried and dropped
-----------------

Each trial ran the flow to a routed layout, which takes about two minutes here, and the sign-off's power
check alone (about three minutes). The flow's own power figure at global route (``report_power`` with
default activity) moved between 38.6 and 122 mW across trials that the sign-off put within 3 mW of each
other, so trials were judged at global route by setup and the flow's clock power, and by the sign-off's
figure after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at global route, ss
     - ``power_mw``
     - Kept
   * - Release 1.0 flow
     - +0.971 ns
     - 99.40
     - base
   * - Placement keeps none of its own buffering
     - +0.865 ns
     - 99.74
     - no: repair buffers fell to 1,244, but buffers of repair after placement rose and cost more
   * - Density 0.7
     - +0.821 ns
     - 98.14
     - no, see above
   * - Density 0.85
     - +0.862 ns
     - 97.54
     - no, see above
   * - Gates on products, spur queue and bank words, density 0.5
     - +0.852 ns
     - 95.66
     - yes
   * - The same at density 0.85
     - +0.844 ns
     - 94.51
     - no
   * - Power recovery by repair on global routes (all spare slack)
     - +0.403 ns
     - 94.26
     - no: 0.25 mW for 0.44 ns of setup
   * - More bank gates (residual, link, counters, start values), density 0.85
     - +0.825 ns
     - 91.97
     - yes, the gates
   * - SRAM port gates, density 0.85
     - +0.823 ns
     - 79.72
     - yes, the gates; ECO move 28.3 um
   * - Clock tree with a 0.2 ns skew bound
     - +0.629 ns
     - 79.13
     - no: setup -0.19 ns, and the register spread did not fall
   * - SRAM port gates, density 0.7
     - +0.803 ns
     - 79.69
     - no: ECO move 15.06 um
   * - SRAM port gates, density 0.5, packed bank arrays (release 1.1)
     - +1.053 ns
     - 79.76
     - yes

The first version of the bank gates wrote the filter banks and residual stages as unpacked arrays with a
clock for each word. That left a memory that the sign-off's mutant prover could not model, so no
surviving mutant could be proved equivalent. The arrays are packed in the kept version.

Results
-------

.. list-table:: Sign-off of release 1.1 (record runs at commit 975e2b1)
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - ``power_mw`` (goal)
     - 79.76 (at most 94.0)
     - 81.14 (at most 95.0)
   * - Clock power
     - 5.46 mW
     - 5.70 mW
   * - Setup ss / tt / ff
     - +1.211 / +4.025 / +4.761 ns
     - +0.969 / +3.890 / +4.681 ns
   * - Hold ss / tt / ff
     - +0.456 / +0.186 / +0.089 ns
     - +0.610 / +0.273 / +0.150 ns
   * - Clock skew, port skew
     - 0.272, 0.175 ns
     - 0.295, 0.156 ns
   * - Logic cells, utilization
     - 35,408, 45.56%
     - 35,408, 45.60%
   * - Static IR drop
     - 0.303%
     - 0.311%

Both goals are now part of the sign-off configuration (``signoff/base.toml`` and ``signoff/eco.toml``),
so a later change that loses them fails the ``goals`` check. The standard cells alone would meet both:
with the SRAMs at their release 1.0 figure of 18.57 mW the totals would be 93.47 and 94.84 mW.

Hold at ff fell from +0.125 to +0.089 ns on the frozen layout. The tree now has 65 gates, and the flow's
hold pad of 0.1 ns is kept at the fast corner of the flow's own extraction, which reads about 0.01 ns
higher than the sign-off's. The ECO repairs hold again, to +0.150 ns.

Report lines
------------

.. code-block:: text

   PASS  power        4 of 4 items passed
         total: 79.8 mW on the run test=workload, mode func, corner tt_025C_1v80
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is
               only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Not checked
-----------

The SRAM saving rests on the Liberty view, whose clock-pin energy does not depend on the select. A
gated clock stops the macro's clock network in idle cycles, so some saving is real, but how much the
macro draws at an unselected edge is not known here. Glitch power is not in any figure. The flow's own
power figure was not used to judge a change.
