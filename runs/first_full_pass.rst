First full pass
===============

The design at ``TAPS`` = 11 was taken from the RTL through synthesis, floorplan, scan, placement,
clock trees, repair, routing, antenna repair, fill and the GDS merge, and the sign-off tool then
ran every check in both modes, ``func`` and ``shift``, at the slow, typical and fast corners with
extracted parasitics. Files: commit 364932a (RTL as in ad70dec). The layout and its figures come from
the build of ``make signoff``; the sign-off run below read it.

.. image:: final_layout.png
   :width: 700

Sign-off report
---------------

The first run failed on four checks. Lines from its report:

.. code-block:: text

   FAIL  structure   constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
                     unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   FAIL  rtl         registers: 76 of 4551 registers' next states differ from the RTL:
                     u_correlator.magnitude_clamped, u_correlator.magnitude_delay[0], ...
   FAIL  crossings   other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier
                     entry has not taken
   FAIL  drc         rule/npc.2: 12 of 'npc.2 : min. npc spacing ... 0.27um'

Diagnosis and fixes:

- The response codes are always OKAY and address bits 1 and 0 are ignored, as the interface says.
  Both are listed under ``[[allow]]`` with that reason.
- The 76 registers differed because the first run compared an 11-tap netlist with RTL whose
  default was still ``TAPS`` = 8. With the default set to 11 the check passes, with 443 of 17,068
  compare points resting on 20,000 random cycles.
- The shift-mode crossing entry for the resets matched nothing, because the functional entries
  already take both resets. It was removed.
- The npc.2 markers sat where sky130_fd_sc_hd__and2_0, whose nitride poly cut has a notch at its left
  edge, abutted o21ai and decap cells. and2_0 is now kept out of the design.

After these fixes the next full run gave SIGNOFF OPEN, with every check passing and only the
``record`` check open until ``runs/signoff.csv`` was written. The run with ``--record`` on the same
build then ended:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spx-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,039.7 x 1,534.1 um, 3,019.4 x 1,512.3 um
   * - Utilisation (cells, taps, macros over core)
     - 45.9%
   * - Standard-cell and tap area, macro area
     - 0.4294 mm², 1.6165 mm²
   * - Logic cells (synthesis), placed cells
     - 37,343, 42,454
   * - Setup slack, func, ss / tt / ff
     - +0.816 / +3.70 / +4.64 ns
   * - Hold slack, func, ss / tt / ff
     - +0.437 / +0.176 / +0.076 ns
   * - Setup slack, shift, ss
     - +21.97 ns
   * - Clock latency, skew, port skew
     - 2.92 ns, 0.298 ns, 0.158 ns
   * - Clock slew at typical
     - 105 ps (limit 150)
   * - Router violations, DRC markers, LVS faults, antenna nets
     - 0, 0, 0, 0
   * - Wire length, vias
     - 2.467 m, 389,013
   * - Power on the workload, of which macros
     - 99.6 mW, 60.6 mW
   * - Static IR drop, vccd1 / vssd1
     - 0.376% / 0.374% (limit 3%)

Worst paths of each mode and corner:

.. code-block:: text

   setup func ss   +0.816  u_power.new_aligned[1] -> u_power.acc_sum[17]
   setup func tt   +3.701  res_tready -> u_residual_out.res_tdata[27]/DE
   setup func ff   +4.645  res_tready -> u_residual_out.res_tdata[27]/DE
   hold  func ss   +0.437  ref_q[6] -> u_input.ref_data[22]
   hold  func tt   +0.176  u_fft.u_fft_ram1_1.read_data[7] -> u_fft.u_fft_ram1_1.read_issued/SCD
   hold  func ff   +0.076  u_fft.u_fft_ram1_1.read_data[7] -> u_fft.u_fft_ram1_1.read_issued/SCD
   setup shift ss  +21.97  u_fft.u_fft_ram1_1.u_macro/dout1[3] -> u_fft.u_fft_ram1_1.read_data[3]
   hold  shift ff  +0.076  as hold func ff

Macro paths, from an OpenSTA run of the project's own on the sign-off netlist and its ss parasitics
with the ``func`` constraints and propagated clocks (typical-only macro views, so estimates): the
worst read path from a macro's data output to its capture register has +3.38 ns
(``u_fft.u_fft_ram1_1`` to ``read_data[3]``), and the worst path into a macro's inputs +3.27 ns
(``csb0`` of ``u_delay_ram0``). Both keep the 0.3 ns reserve that the plan asks for before the kit
update.

The project's own checks on the same build: the scan shift simulation passed through all eight
chains of the routed netlist (494 reg_clk flops in chain 0, 716 or 717 core_clk flops in each of
chains 1 to 7), and the four-state reset simulation passed on the RTL.

Not yet run: the kit-update ECO and the hand-off views (LEF, Liberty, SPEF, SDC). The SRAM views
are typical-only, so every figure that involves a macro's timing or power is an estimate.
