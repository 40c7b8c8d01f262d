Compact derivative
==================

The compact derivative (``spx_compact``) is the 78 MHz block on the updated kit in a die of
2,640.40 x 1,319.20 um (3.483 mm², against 4.663 mm² for the released outline), built from the RTL of
903aa49 with the frozen macro plan and the frozen pins' edges, order, layers and shapes. The outline is
derived in *Burford-SPX plan*, section Compact derivative, and was fixed at the first floorplan. No RTL
changed, and ``spx-base``, ``spx-eco`` and ``spx-fast`` rebuild with byte-equal DEFs.

Final figures come from the sign-off of the compact layout of 8514b43 (``make compact-signoff-verdict``
at d824d25, every check but two passing: the feed-point fault's own command named the wrong make
target in its file header, and runs/signoff.csv had no row yet) and its record run at 404453f
(``--record`` with the figure checks and the faults, which then passed). The release run of 404453f
(``make signoff SIGNOFF_DEFS=--release`` from a clean checkout, 118 minutes) rebuilt the same layout
byte for byte and ended ``SIGNOFF PASS spx_compact`` (32 passed), with ``make views`` reading back its
views (85 of 85 checks, models within +9.7 / -6.4 ps of flat timing). ECO figures are those of the release 1.3 sign-off of ``spx-eco`` (975e2b1's
layout). Power is the sign-off's ``power_mw`` on the workload at tt with the SRAM allowance of 6 mW
each, glitches not counted.

.. image:: compact_layout.png
   :width: 700
   :alt: The routed compact layout of 8514b43 (the flow's picture step)

The routed compact layout of 8514b43 (the flow's picture step): the frozen macro rows in the smaller die,
with the logic in the central band and the south-east quadrant.

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Target
     - ECO layout
     - Compact layout
   * - Die area
     - 3.45 to 3.50 mm², 2:1, long side east-west
     - 4,663,112 um²
     - 3,483,216 um², 2.002:1, met (sign-off goal and floorplan check)
   * - Utilisation
     - about 61% (placed 56 to 64%, routed 58 to 64%)
     - 45.60%
     - 60.58% (sign-off), 60.68% without fillers and decaps (floorplan check), met
   * - Setup / hold, ``func`` and ``shift``, ss, tt, ff
     - no negative slack
     - +0.969 / +0.150 ns
     - +0.270 / +0.084 ns, met
   * - Workload power
     - at most 82.0 mW
     - 81.14 mW
     - 82.24 mW, **not met** (0.24 mW over)
   * - ``core_clk`` insertion at ss
     - at most 2.50 ns
     - 2.495 ns
     - 2.541 ns, **not met**
   * - Skew
     - at most 0.30 ns
     - 0.295 ns
     - 0.314 ns, **not met**
   * - Port skew
     - at most 0.20 ns
     - 0.156 ns
     - 0.144 ns, met (sign-off goal)
   * - Static IR drop, 6 mW per macro
     - at most 3% per rail
     - 0.311%
     - 0.332%, met
   * - Pins
     - frozen edges, order, layers, shapes
     - as frozen
     - sign-off ``frozen`` pin order, ``make compact-pins-check``, met
   * - Port nets
     - within 50 um of their pins
     - three nets of 290 to 330 um
     - every port net held within 50 um by the flow, met
   * - DRC, LVS, antennas, router
     - clean
     - 0
     - 0, met
   * - Banned cells
     - none
     - 0
     - 0 (``make compact-banned-check``), met

Runs
----

Runs 2 to 6 each changed one setting in a copy of the settings in a scratch folder, on run 1's
synthesis (run 3 resynthesised). Each run was taken to a routed layout (about two minutes here) and judged by the sign-off's timing,
clock and power checks (``signoff run --only slack,clocks,power`` in a folder of its own), after reading
its placement picture, worst paths by class, global-route congestion and tree report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (later runs keep run 2's settings unless stated)
     - Result
   * - 1
     - Frozen macro plan in the derived outline, soft blockages over the 77 um channels, port nets held,
       the fast grade's repair and tree settings, density 0.60 (bc2708b)
     - 83.32 mW; insertion 2.543, skew 0.339, port skew 0.118 ns; setup +0.561, hold +0.041 ns;
       IR 0.329%; 60.68%. Placed at -0.441 ns
   * - Tree probes on run 1's placement
     - 78 MHz grade's tree settings; level balancing in the tree builder; sink clusters of 10 within
       40 um
     - Mean arrival at ss after the tree 2.530, 2.480 (the same tree) and 2.742 ns, against 2.480; spread
       0.174, 0.138 and 0.236 ns, against 0.138. Dropped before routing
   * - 2
     - Density 0.70 (8514b43, final)
     - 82.24 mW; 2.541, 0.314, 0.144 ns; +0.270, +0.084 ns. Placed at +0.117 ns. Taken
   * - 3
     - Run 1 with synthesis at 12.30 ns (``SYNTH_PERIOD``, 38,462 cells)
     - 83.69 mW; 2.538, 0.315, 0.125 ns; +0.379, +0.078 ns. Dropped
   * - 4
     - Density 0.80
     - 84.45 mW; 2.688, 0.315, 0.162 ns; +0.241, +0.095 ns. Dropped
   * - 5
     - Setup margin 0.05 ns
     - Stopped before detailed routing: 55 endpoints at -0.133 ns on global routes, past the flow's
       -0.10 ns floor
   * - 6
     - Early leaves delayed from 0.10 ns before the mean, not 0.15 ns
     - 82.31 mW; 2.563, 0.308, 0.132 ns; +0.243, +0.092 ns. Dropped

**Run 1.** The placement packed the band between the pairs and the north half of the south-east
quadrant, and left the band beside the delay memories nearly empty apart from the west input registers.
The filter's product stage and the LMS step missed by 0.41 and 0.44 ns after placement, against
+0.66 ns on the frozen layout, because synthesis on the updated kit met 12.82 ns with 0.08 ns to spare
by its own estimate. After the tree, setup repair of failing paths left -0.614 ns and the full repair
ran, and the filter's repair buffers drew 3.97 mW against 2.47 mW on the ECO layout. Global routing had
no overflow (2,242 gcell edges over the adjusted capacity, all with free tracks).

**Clock tree.** The register arrivals of run 1 at ss, read on its sign-off parasitics, show the cause of
the insertion and the skew: 4,960 of the 5,509 flops sit behind clock gates, which the tree
builder places at level 4 (1.13 to 1.15 ns) and whose own delay is 0.48 to 0.53 ns at ss, before three
or four levels of their own subtree. The gated units arrive last (``u_power`` 2.78 ns mean, ``u_lms``
2.71 ns) and the ungated FFT and interface registers first (``u_fft`` 2.59 ns), so the mean follows the
gated branches and the skew is their offset from the ungated ones. None of the tree probes moved the
gates earlier, and lifting more early leaves (run 6) cut the skew by 0.006 ns and raised the mean by
0.022 ns.

**Density.** At 0.70 the product stage placed at +0.117 ns, setup repair after the tree changed cells on
failing paths alone, and the power fell by 1.09 mW, most of it in the filter's repair buffers
(3.97 to 2.92 mW). Global routing stayed clean (5,187 gcell edges over the adjusted capacity, all with
free tracks). At 0.80 the placement missed by 0.44 ns again and the tree came out 0.15 ns later.

Before and after
----------------

.. list-table:: Power by class on the workload (mW)
   :header-rows: 1

   * - Class
     - ECO layout
     - Compact
   * - SRAMs, Liberty power
     - 4.87
     - 4.86
   * - SRAM allowance, 6 mW each
     - 42.00
     - 42.00
   * - Flops with enable multiplexer
     - 0.95
     - 0.91
   * - Other flops
     - 8.05
     - 8.24
   * - Clock gates
     - 0.21
     - 0.28
   * - Clock tree
     - 5.49
     - 5.68
   * - Repair buffers
     - 5.03
     - 5.53
   * - Other buffers
     - 1.98
     - 3.01
   * - Other logic
     - 12.56
     - 11.73
   * - Total
     - 81.14
     - 82.24

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - Unit
     - ECO layout
     - Compact
   * - ``u_fir``
     - 16.16
     - 16.20
   * - ``u_fft``
     - 5.79
     - 6.46
   * - ``u_lms``
     - 5.58
     - 5.90
   * - ``u_delay_buffer``
     - 1.16
     - 1.44
   * - ``u_power``
     - 1.05
     - 1.05
   * - Ports and top
     - 1.05
     - 1.15
   * - Other units
     - 3.48
     - 3.18

The compact layout draws 1.10 mW more than the ECO layout although its die is a quarter smaller. Its
netlist comes from synthesis on the updated kit (37,042 logic cells against 35,408 with the drive-1
buffers and inverters banned), and its routed wire is 2.0% longer (2,412,974 against 2,368,347 um),
because the band beside the delay memories holds almost no logic and the filter, LMS and FFT path share
the 412 um band between the pairs. Switching power rose by 1.22 mW and internal power fell by 0.12 mW.

.. list-table:: Buffers and inverters by origin (cells, mW); the ECO layout's are the frozen layout's,
   which the ECO resized on the updated kit and added 201 to
   :header-rows: 1

   * - Origin
     - Frozen / ECO
     - Compact
   * - Synthesis
     - 2,211, 1.42
     - 2,850, 2.02
   * - Port buffers
     - 271, 0.11
     - 274, 0.16
   * - Design repair at placement
     - 109, 0.10
     - 121, 0.20
   * - Timing-driven placement's buffering for setup
     - 3,369, 4.64
     - 3,116, 5.53
   * - Clock tree
     - 568, 5.26
     - 596, 5.68
   * - Design repair after the tree
     - 31, 0.00
     - 6, 0.01
   * - Setup repair on global routes
     - 78, 0.09
     - 0
   * - Design repair on global routes
     - 15, 0.00
     - 286, 0.56
   * - Hold repair
     - 35, 0.00
     - 104, 0.02
   * - Antenna repair
     - 207, 0.07
     - 184, 0.04

.. list-table:: Standard cells of the final layout by unit (logic and flops, then with buffers)
   :header-rows: 1

   * - Unit
     - Frozen / ECO
     - Compact
   * - ``u_fir``
     - 9,869, 11,566
     - 9,919, 12,014
   * - ``u_lms``
     - 11,378, 12,610
     - 11,869, 13,340
   * - ``u_fft``
     - 4,078, 5,089
     - 4,183, 5,294
   * - ``u_regs``
     - 1,884, 2,640
     - 1,942, 2,588
   * - ``u_peak``
     - 1,970, 2,289
     - 2,001, 2,346
   * - ``u_power``
     - 1,372, 1,649
     - 1,437, 1,775
   * - ``u_spur_out``
     - 748, 901
     - 750, 860
   * - ``u_correlator``
     - 762, 955
     - 792, 950
   * - ``u_delay_buffer``
     - 492, 696
     - 510, 723
   * - Ports and top
     - 205, 934
     - 232, 948
   * - ``u_control``, ``u_residual_out``, ``u_input``, resets
     - 520, 843
     - 525, 858

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - ECO layout
     - Compact
   * - Cell area (sign-off ``cell_area_um2``)
     - 417,427 um²
     - 414,559 um²
   * - Utilisation
     - 45.60%
     - 60.58%
   * - Wire length
     - 2,368,347 um
     - 2,412,974 um
   * - ``core_clk`` insertion at ss (mean)
     - 2.495 ns
     - 2.541 ns
   * - ``reg_clk`` mean arrival at ss
     - 2.436 ns
     - 2.483 ns
   * - Skew / port skew
     - 0.295 / 0.156 ns
     - 0.314 / 0.144 ns
   * - Clock slew at registers, tt
     - 118 ps
     - 124 ps
   * - Clock power
     - 5.70 mW
     - 5.96 mW
   * - Static IR drop, 6 mW per macro
     - 0.311% (5.61 mV)
     - 0.332% (5.98 mV)

.. list-table:: Setup and hold slack (ns)
   :header-rows: 1

   * - Mode, corner
     - ECO setup / hold
     - Compact setup / hold
   * - ``func`` ss
     - +0.969 / +0.610
     - +0.270 / +0.460
   * - ``func`` tt
     - +3.890 / +0.273
     - +3.751 / +0.187
   * - ``func`` ff
     - +4.681 / +0.150
     - +4.624 / +0.084
   * - ``shift`` ss
     - +21.726 / +0.610
     - +21.283 / +0.460
   * - ``shift`` tt
     - +22.888 / +0.273
     - +22.700 / +0.187
   * - ``shift`` ff
     - +23.357 / +0.150
     - +23.262 / +0.084

Worst setup path of each class at ss, by the class script on the sign-off's slow-corner parasitics
(``build/spx-compact/reports/6_final.classes.signoff.txt``), the ten tightest classes::

   loop t+4..7: products      703  0.269  u_fir.sample[4][4] -> u_fir.product[4][19]
   loop t+2: LMS step        1451  0.273  u_fir.sample[4][16] -> u_lms.step_im[3][9]
   FFT butterfly and control 1345  0.341  u_fft.factor_3[26] -> u_fft.product_ri[20]
   loop t+3: coefficients    1406  0.369  u_lms.step_im[1][0] -> u_lms.coef_im[1][27]
   delay buffer               325  0.465  u_input.run_q -> u_delay_buffer.filter_address[9]
   loop t+5..8: bank sums     588  0.511  u_control.slot_phase[3] -> u_fir.bank_sum[124]
   power pass                 821  0.540  u_power.square_in[2] -> u_power.square[29]
   correlator                 609  0.576  u_delay_buffer.corr_bank -> u_correlator.sum_re[17]
   loop t+1: residual          64  0.616  u_fir.parity -> u_fir.res_data[15]
   peak search                894  0.980  u_power.acc_exp[0] -> u_peak.threshold[14]

The flow's own routed timing reads -0.051 ns at ss on its extraction, 0.32 ns below the sign-off; the
sign-off's figure is the one that counts.

Misses
------

Power, insertion and skew are missed by small margins after the attempts above, and the release goes on
from the layout of run 2, which every sign-off check passes. They are not sign-off goals of
``spx_compact`` and not in ``signoff/pending``, since a goal that fails leaves the level unsigned.

- Power 82.24 mW against 82.0 mW. Density (run 2) took 1.09 mW; tighter synthesis (run 3) and a denser
  placement (run 4) cost power, and a smaller repair reserve (run 5) did not route. What limits it is
  the updated kit's netlist and the wire of the shared central band.
- Insertion 2.541 ns against 2.50 ns and skew 0.314 ns against 0.30 ns. Three tree settings (probes of
  run 1) and a wider early-leaf delay (run 6) did not move the clock gates earlier; the limit is the
  clock gates' level and delay in a tree in which 90% of the flops are gated.

Own checks and what went unchecked
----------------------------------

``make compact-checks`` runs the floorplan check (outline, 2:1 shape, insets, macro places, pins,
utilisation, scan chains) with its stretched-die fault, the pin comparison with the frozen layout with
its planted layer change, banned cells, cells by unit, the feed points and the scan shift through every
chain of the routed netlist; each fault is also planted by the sign-off. The floorplan check first read
two broken chains on the routed compact layout: hold repair had put clock delay buffers on two scan
hops, which the chain trace did not follow (fixed in 7edfc07; the frozen and fast layouts still pass).
The four-state reset check runs on the RTL, which every layout shares.

Not checked: the SRAMs' timing and power beyond their typical views (estimates, as for every layout),
and the metal density, which the sign-off's DRC leaves out.
