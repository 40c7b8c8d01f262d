Reset hold-off
==============

Release 1.5 changes the RTL for the first time since 903aa49. A core-side AXI4-Lite transfer could be
accepted while ``core_rst_n`` was asserted, and a command accepted that way was lost
(*Burford-SPX interface*, section Outcomes where requests meet: such a transfer is held off with
ready low and acts once after the core leaves reset). Every layout was built again from the new RTL
and signed off again. Figures come from the record runs of commit 15f2dcb (``make signoff
SIGNOFF_DEFS=--record``, figures in runs/signoff.csv), unless a row names another run.

Cause and fix
-------------

The register side decided the hold-off from the core's in-reset level, and only while the slave was
idle. ``awready``, ``wready`` and ``arready`` were registered from that decision, so the handshake was
committed one ``reg_clk`` cycle ahead. The in-reset level is a flop that rises at the first core edge
after ``core_rst_n`` falls. A reset that fell within about one core period before the slave sampled a
core-side transfer, or at any time before its handshake, therefore let the handshake complete with
OKAY while the reset was asserted. The core held its command pulses at zero while its copy of the
command toggle followed the flip, so the command never acted, and a read returned the values of the
reset in progress.

A third two-stage reset synchronizer, on ``reg_clk``, now takes ``core_rst_n`` (962bd46). Its output
falls with the reset and rises two ``reg_clk`` edges after the release, when the core's own in-reset
level has also fallen. A transfer starts only when both show the core out of reset. The ready flops of
a core-side transfer are masked by the synchronizer's output, so a reset asserted after the start
withdraws ready at once, and the slave waits in its accept state until the core has left reset
(*Burford-SPX plan*, section Clocks, resets and modes).

The new ``reset_window`` run of the testbench (84b3cad) aims ``core_rst_n`` at every nanosecond from
two core periods before the slave first samples a transfer to four core periods after, for a
``CORR_START``, a ``LOAD_DELAY``, an ``IRQ_STATUS`` clear and a read of ``DELAY``.

.. list-table:: ``reset_window`` run, failing points per kind of transfer
   :header-rows: 1

   * - RTL
     - Core period 12.82 ns
     - Core period 10 ns
   * - Before the fix (1f4abb0)
     - 39 of 79, falls from -12.5 to +25.5 ns around the first sampling edge
     - 30 of 62, falls from -9.5 to +19.5 ns
   * - Fixed (962bd46)
     - 0 of 79
     - 0 of 62

Every failing point had a ready output high at the handshake edge with ``core_rst_n`` low. The command
kinds also reported the sweep not armed or ``DELAY`` left at 2 after the release.

The assertion path is not timed
-------------------------------

Timing leaves asynchronous clear arcs out, so neither the flow nor sign-off times the path from
``core_rst_n`` through the synchronizer's clear to the ready outputs. ``make reset-hold-off`` (533a671)
reports it on each routed layout at ss with those arcs enabled. Against the reset's maximum delay of
one core period the path would have 2.52 ns once the register interface's 10.3 ns output budget is
taken, and it misses that by about 5 ns, because the reset pin is on the north edge and the register
interface on the south. No exception was added for it. The hand-off notes give the bound, and a reset
that falls closer to a ``reg_clk`` edge than the bound plus the master's own budget has no defined
outcome at that edge (*Burford-SPX hand-off notes*, section Resets).

.. list-table:: ``core_rst_n`` to the latest ready output at ss, ``make reset-hold-off`` on the layouts of 15f2dcb
   :header-rows: 1

   * - Layout
     - Delay
     - Latest output
   * - Frozen
     - 7.241 ns
     - ``s_axil_wready``
   * - ECO
     - 7.470 ns
     - ``s_axil_wready``
   * - Fast
     - 6.928 ns
     - ``s_axil_arready``
   * - Compact
     - 5.968 ns
     - ``s_axil_awready``

In the frozen layout 3.99 ns of this is the reset net's buffered run from the north pin to the
synchronizer beside the register interface, and the synchronizer's clear, the masking gates and the
output buffer take the rest.

Layouts
-------

The first build of the fixed RTL changed the synthesized netlists by more than the new flops: 35,991
cells against 35,664 for the RTL of 1f4abb0 built on the same machine, with the latest estimated path
moving from the FFT to the filter's product stage. Setup at ss by sign-off still passed on every layout
(fast +0.165 ns, compact +0.107 ns in slack-only runs), so no timing change was made.

Two own checks then failed and were mended:

- ``make unit-sizes`` found the new synchronizer in no group and a top-level masking gate that reads
  two units and feeds only an output port. The synchronizer joins Control, and logic that feeds only a
  port is counted with the unit that the top-level RTL connects to it (5137370, run record *Sizing*).
- ``make views`` on the frozen layout failed 18 of 85 checks. The readback took one path per group from
  each input port, and ``core_rst_n``'s paths to synchronizers on both clocks share one exception, so
  its recovery figures were missing from flat timing. The setup model of ``scan_in[2]`` was also
  18.3 ps from flat timing at 0.5 ns input transition, against a limit of 11.8 ps, because the new
  placement ran that port net 650 um into the core to a repair buffer.

The 78 MHz grade had left its port nets to repair only to keep its frozen placement, which the fix
replaces anyway. It now holds its port buffers at their pins as the other grades do (15f2dcb), so
every port net of the frozen layout stays within 50 um, and the kit-update ECO frees the port buffers
that it grows and fixes them again. A first record run of the frozen and ECO layouts at 5137370 had
passed sign-off before this change; its layouts were replaced. The fast and compact layouts rebuilt
byte-equal across 15f2dcb. The four record runs of 15f2dcb took about 100 minutes together. The
compact one (``make compact-signoff-verdict SIGNOFF_DEFS=--record``, 21 minutes) ran beside the fast
one, and both passed.

.. list-table:: Release 1.4 (record runs of 975e2b1, 0918d8b and 8514b43) against release 1.5 (record runs of 15f2dcb)
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Fast
     - Compact
   * - Setup at ss, ``func``
     - +1.211 -> +1.329 ns
     - +0.969 -> +1.168 ns
     - +0.134 -> +0.165 ns
     - +0.270 -> +0.107 ns
   * - Hold at ff
     - +0.089 -> +0.121 ns
     - +0.150 -> +0.138 ns
     - +0.108 -> +0.033 ns
     - +0.084 -> +0.103 ns
   * - Workload power
     - 79.76 -> 79.65 mW
     - 81.14 -> 81.03 mW
     - 94.39 -> 93.77 mW
     - 82.24 -> 81.90 mW
   * - Utilisation
     - 45.56 -> 45.55%
     - 45.60 -> 45.59%
     - 46.04 -> 46.03%
     - 60.58 -> 60.65%
   * - Insertion, skew, port skew at ss
     - 2.40, 0.272, 0.175 -> 2.59, 0.379, 0.254 ns
     - 2.50, 0.295, 0.156 -> 2.67, 0.412, 0.253 ns
     - 2.59, 0.390, 0.096 -> 2.45, 0.395, 0.167 ns
     - 2.54, 0.314, 0.144 -> 2.64, 0.342, 0.132 ns
   * - Logic cells
     - 35,408 -> 35,641
     - same netlist
     - 42,631 -> 42,689
     - 37,042 -> 37,204
   * - Models against flat timing
     - +6.9 / -5.7 -> +8.2 / -5.1 ps
     - +9.7 / -6.7 -> +8.9 / -5.3 ps
     - +7.4 / -5.3 -> +7.3 / -5.4 ps
     - +9.7 / -6.4 -> +8.9 / -8.1 ps

Every layout meets each limit that it met at release 1.4. The fast layout's hold at ff fell to 0.033 ns, on
the west input ``ref_q[11]``, and its utilisation target of 46% stays missed. The compact layout now
meets its power goal of 82.0 mW and still misses its insertion and skew targets of 2.50 and 0.30 ns.
The skew of the 78 MHz layouts rose by about 0.1 ns with the new placement, and the ECO layout's
tree is the frozen one, as before. ``make views`` passed 85 of 85 checks on each layout,
``make scan-enable`` measured every layout (*Burford-SPX hand-off notes*, section Scan enable timing),
and ``excepted_endpoints`` rose to 18 on every layout (14 on the 78 MHz layouts and 12 on the others
before), because the reset ports' bound now also reaches the new synchronizer's flops.

Sign-off excerpts
-----------------

The last line of each record run, and its worst setup path at ss and hold path at ff (``report.json``):

.. code-block:: text

   SIGNOFF PASS spx-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS spx-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS spx-fast: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS spx_compact: 31 passed; not applicable: rebuilt, levels, record

   spx-base  setup/func/ss_100C_1v60: 1.3292 ns (at least 0), u_control.slot_phase[5]$_DFF_PP0_/Q to u_fir.bank_sum[50]$_DFF_PP0_/D
   spx-base  hold/func/ff_n40C_1v95: 0.12828 ns (at least 0), s_axil_rready to u_regs.s_axil_rvalid$_DFF_PP0_/D
   spx-eco  setup/func/ss_100C_1v60: 1.168 ns (at least 0), u_control.slot_phase[5]$_DFF_PP0_/Q to u_fir.product[5][30]$_DFF_P_/D
   spx-eco  hold/func/ff_n40C_1v95: 0.13799 ns (at least 0), s_axil_rready to u_regs.s_axil_rvalid$_DFF_PP0_/D
   spx-fast  setup/func/ss_100C_1v60: 0.16455 ns (at least 0), u_control.slot_phase[5]$_DFF_PP0_/Q to u_fir.bank_sum[16]$_DFF_PP0_/D
   spx-fast  hold/func/ff_n40C_1v95: 0.032801 ns (at least 0), ref_q[11] to u_input.ref_data[27]$_DFF_P_/D
   spx_compact  setup/func/ss_100C_1v60: 0.1073 ns (at least 0), u_control.slot_phase[3]$_DFF_PP0_/Q to u_fir.product[7][22]$_DFF_P_/D
   spx_compact  hold/func/ff_n40C_1v95: 0.1028 ns (at least 0), s_axil_bready to u_regs.s_axil_bvalid$_DFF_PP0_/D

The ``record`` check is not applicable on any layout because these runs wrote the records, and the
``frozen`` check applies to the ECO layout alone.

Not done
--------

- No release run from a clean checkout was made of release 1.5. Every layout was signed off by its
  record run in the working checkout, and CI (``.ci/run``) passed on a clean clone of the landing commit.
  Release 1.6, which keeps the frozen, ECO and fast layouts byte for byte, has one (run record
  *Compact clock tree*).
- The asynchronous assertion path is reported, not signed off (above).
