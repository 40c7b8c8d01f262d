Burford-SPX design review
=========================

The plan was reviewed against the requirements alone before any design work, and again later
against the plan as written. Each row gives the failing case that the review worked through, its
severity, the fix that the plan now carries, and the test or run that covers it. Serious rows
break a requirement in normal use. Moderate rows break one at a corner of the operating range.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a regressor only ``TAPS`` deep, the LMS update for e(n) runs after x(n-D-7) has been
       shifted out, so every tap adapts with a regressor one lag off and the last lag never adapts.
       The update also has two cycles, not eight, before the next slot's products.
     - Serious
     - Regressor ``TAPS`` + 1 deep. The filter uses entries 0 to ``TAPS`` - 1 and the LMS entries 1
       to ``TAPS``. The coefficient set loads at one edge, two cycles after the error register.
     - ``lms`` run, bit-exact residuals and coefficients during adaptation at TAPS = 11, and at 6 and 12 by ``scripts/bench_taps.sh``; assertion in ``spx_lms`` that the coefficients load two cycles after the error register
   * - R2
     - Block floating point that scales only near overflow lets a 45-degree butterfly reach 39,552
       from inputs of 16,383, and stage 0 had no guard.
     - Serious
     - Every stage input, stage 0 included, is shifted right by 0 to 2 bits so that the previous
       maximum is below 2\ :sup:`13`. The shifts add up to the frame exponent.
     - ``fft_tones`` run, full-scale tones at 45-degree bins and a two-tone frame, bit-exact; the model asserts that no butterfly leaves 16 bits
   * - R3
     - A 32-bit accumulator aligned to one fixed exponent saturates on loud frames or drops weak
       bins to zero.
     - Serious
     - One exponent E per accumulation period, renormalized in the same read-modify-write. p is
       pre-shifted by the frame-count bits and E goes out with the report.
     - ``accumulate`` run, rising and falling exponents and a quiet frame after a loud one, powers and E against the model
   * - R4
     - A one-cycle core pulse between two ``reg_clk`` edges is never seen, and a one-``reg_clk``
       command is seen at two core edges and acts twice.
     - Serious
     - Core events are sticky flags read as levels. Register-side commands are toggles that the
       core edge-detects.
     - ``irq`` run, every cause at both core-edge phases, starts and clears acting once each
   * - R5
     - Banking by a mod 2 puts a and a + 2\ :sup:`s` in one macro for s >= 1, so a spectrum takes about
       5,470 cycles against 4,096.
     - Serious
     - Bank is the XOR of all nine address bits, row a[8:1].
     - ``workload`` run, 4,096 cycles per spectrum; assertion in ``spx_fft`` that the two port-1 reads of a cycle never address one macro
   * - R6
     - An asynchronous ``reg_rst_n`` clears register-file flops inside a core setup window, so the
       core takes a mix of old and reset values. The reverse holds for core status.
     - Serious
     - Flops read by the other domain take their own domain's synchronized reset as a synchronous
       reset. Each domain passes its in-reset level to the other as a timed signal.
     - ``core_reset`` and ``reg_reset`` runs, each reset alone in mid-traffic at both phases, the other domain's outputs exact
   * - R7
     - With ``core_rst_n`` held, an AXI4-Lite write of the correlator start completes with OKAY and
       is lost.
     - Serious
     - Transfers to core-side addresses are held off, ready low, while the core is in reset.
       Register-file addresses stay accessible.
     - ``core_reset`` run, core-side access stalled through the reset and completed after it, register-file access during it
   * - R8
     - After a core reset the write pointer restarts but the macros keep old words, or unknown ones
       after power-up. With D = 300 the filter, LMS and correlator use stale or unknown samples, and
       the four-state reset check sees an unknown ``spur_valid``.
     - Serious
     - A fill count since reset. Positions not written read as zero. The LMS and the correlator start
       only when the samples they read are written.
     - ``core_reset`` run, D = 300 over stale words, residuals exact from the first sample after release; four-state reset simulation (``make four-state``), no control output unknown after reset with D = 300 over unwritten positions
   * - R9
     - The 512x32 macro's port-0 control pins are met3 pins on its left edge. Against the west core
       edge they cannot be routed.
     - Serious
     - Every macro is inset 40 um from the core edges.
     - Floorplan check in CI (macro insets of 40 um); routing, LVS and DRC clean with no open at the macros (first full pass)
   * - R10
     - ``clk1`` and ``addr1[1:0]`` sit on the macro's top edge. Against the north or south core edge
       the port-1 tie-offs cannot be routed.
     - Serious
     - As R9. Port-1 inputs are tied inside the wrapper, ``csb1`` high.
     - As R9
   * - R11
     - With ceil(``TAPS``/4) complex multipliers, ``TAPS`` = 6, 7 and 8 all keep eight real
       multipliers, so the sizing parameter cannot lower the count.
     - Serious
     - ``TAPS`` real multipliers, each computing one of its tap's four real products per cycle.
     - Sizing run at TAPS = 6, 8, 11 and 12, about 2,200 cells for each tap (``runs/`` sizing record)
   * - M1
     - A best lag below floor(``TAPS``/2) + 2 gives a D below its range, which would wrap to a
       1,023-sample-old reference.
     - Moderate
     - D is clamped to its legal range and ``STATUS.CORR_CLAMPED`` is set.
     - ``correlator`` run, true delay at the bottom of the range, clamped with the flag set
   * - M2
     - The plan gave about 6 ns for macro read data. After uncertainty, the 10% derate and the scan
       flop's setup it is about 4.8 ns.
     - Moderate
     - Text corrected. The read data is registered beside the pins, so the window is still met.
     - Sign-off timing at ss passes with +0.82 ns overall; the worst macro read path has +3.38 ns (first full pass record in ``runs/``)
   * - S1
     - Reset of one domain alone turns a command toggle and the core's stored copy unequal, so the
       core starts a correlator sweep that software never issued.
     - Serious
     - The core's copy has no reset and follows the toggle at every edge. The pulse is suppressed
       while either domain is in reset.
     - ``core_reset`` and ``reg_reset`` runs, odd numbers of commands before each reset, no second sweep or load after it
   * - S2
     - A ``reg_clk`` phase flag made from the core reset is inverted after about half of all core
       resets.
     - Serious for a design that uses the flag
     - The design keeps no phase flag. Every crossing is a level or a toggle, so no logic depends on
       the phase.
     - ``core_reset`` run, releases at both ``reg_clk`` phases; ``irq`` run, causes at both phases
   * - S3
     - A threshold compared with the stored words changes meaning with the period exponent, so an
       unchanged spur disappears when one loud frame raises E.
     - Serious
     - The threshold is an absolute power, mantissa and exponent, aligned to the final E with an
       exact comparison.
     - ``fft_tones`` run, the same spur reported under frames that set E to 4, 6 and 10; model unit test
   * - S4
     - The correlator may start after D + ``TAPS`` + 1 samples, but reads at lags unrelated to D. At
       large lags right after a reset it measures unwritten positions and writes a wrong D.
     - Serious
     - A sweep starts only when the fill count exceeds its largest lag. The D + ``TAPS`` + 1 rule
       stays for the LMS.
     - ``core_reset`` run, a sweep at large lags right after the reset waits for the fill count
   * - S5
     - One index n for two streams with separate valids leaves the pairing undefined after a dropped
       sample or a reset that ends between the two valids.
     - Serious
     - Pairing by arrival. The read position is taken from the reference count at each observation,
       so a drop moves no later pairing.
     - ``rates`` run, pairing after a dropped observation, a dropped reference and a reset ending between the two valids

ECO plan review
---------------

The kit-update ECO plan (run record *Kit-update ECO*) was reviewed against the specification and the
plan after the first ECO run, by a reader who had no part in it, working failing cases on the frozen
and ECO layouts and their sign-off reports. Rows E1 to E6 need a change. Rows E7 to E9 are notes, and
their fix is recorded or left open as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first ECO run's sign-off had no row in the record, and the ECO's own faults had not run
       through the sign-off.
     - Serious
     - The ECO variant is recorded with ``--record`` and signed off with its faults.
     - ``make signoff`` (``SIGNOFF PASS spx-eco``, faults check, three ECO faults)
   * - E2
     - Hold was repaired on placement estimates, whose clock error (about 0.07 ns) exceeds the 0.05 ns
       margin. The drive-2 port buffers took 0.05 ns from a register-interface path, and sign-off hold at
       ff came to +0.099 ns, under the frozen flow's 0.1 ns pad.
     - Moderate
     - Repair reads the frozen layout's parasitics, extracted with the updated rules, and holds 0.1 ns
       at ff.
     - ``make eco`` (55 hold buffers), ECO sign-off hold at ff
   * - E3
     - The frozen check kept pins, pin order and outline only, so a changed clock tree would pass.
     - Moderate
     - ``clock_tree`` is kept as well. The own macro check covers macro names, masters, places and
       orientations.
     - ECO sign-off ``frozen`` check; ``make eco-macros-check`` and its fault
   * - E4
     - The 140 antenna load cells (buf_1) became buf_2, whose input has 19% less gate area, and the
       ECO ran no antenna repair with the frozen flow's margin of its own.
     - Moderate
     - Antenna loads take clkbuf_2 (0.213 um² against 0.1965), and the rerouted nets get diode repair
       at the frozen flow's ratio margin before detailed routing.
     - ``make eco`` (``check_antennas`` 0 nets, stage stops otherwise); sign-off ``antenna`` check
   * - E5
     - The ECO stage only logged DRC markers, antenna violations and skipped banned masters, so a
       faulty layout could still be written.
     - Moderate
     - The stage stops on any DRC marker, antenna violation, banned master without a replacement or
       banned cell left at the end.
     - ``make eco``; ``make eco-banned-check`` and its fault
   * - E6
     - The first run record left out 42 antenna diodes and 18 repair buffers among the added cells,
       3 port buffers made delay cells and 230 nets rerouted with no changed cell on them.
     - Minor
     - The record gives the sign-off's ``frozen`` figures of the current run and names these sources.
     - Run record *Kit-update ECO*
   * - E7
     - The frozen layout is whatever the main flow last built, so a rebuilt base silently moves the
       ECO's start.
     - Note
     - Intended: the ECO is run again on a changed base, and make redoes it when the frozen DEF's
       content changes. The run record names the commit of the frozen layout.
     - ``make eco`` dependencies
   * - E8
     - The cell list check of the kit update fails only on a missing banned cell, so an allowed cell
       added to the list would pass.
     - Note
     - The check compares the list both ways with the set that it derives from the kit's cell library,
       and names the kind of a missing cell or says why a listed cell is extra. It already compared
       extra cells, but no planted fault showed it. A fault is now planted in each direction.
     - ``make kit-update-check-bad`` (ebufn_1 taken off, dlygate4sd3_1 added); ECO sign-off faults
       ``banned_list_missing_cell`` and ``banned_list_extra_cell``
   * - E9
     - Legalization has no bound on displacement, and a rerouted net (``_33690_``) detoured to 125 um,
       loading its a31oi_1 driver to 36.7 of 40.3 fF at ss.
     - Note
     - The ECO stage measures every cell's move from its frozen place, writes the largest move and the
       count to ``7_eco.moves.rpt`` and the log, and stops above 15 um (plan, section Timing budgets).
       Detours of rerouted nets stay with the sign-off's ``electrical`` check.
     - ``make eco`` (stop shown at a 1 um bound); ``make eco-moves-check`` and its fault; ECO sign-off
       fault ``eco_cell_moved_past_bound``

Release 1.1 review
------------------

The hand-off of release 1.0 was read again as a top level would use it. Each row is a failing case
found there and its fix in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The readback checked the models' arcs and directions but never their values. Compared with flat
       timing, every clock-to-output of the release 1.0 models was 5% short (0.06 to 0.34 ns), because
       the timing model leaves the derates out of those tables while its setup and hold keep them.
     - Serious
     - Clock-to-output tables are scaled by the constraints' derates. Every input's setup and hold and
       every output's clock-to-output are compared with flat timing at each corner, within 5 ps + 1%
       (hand-off notes, section Views).
     - ``make views`` (flat comparison per mode and corner); ``make views-compare-bad`` (one output
       0.2 ns late in the ff model)
   * - H2
     - The SoC stitches scan through the block at 20 MHz, and the views had no ``shift``-mode models.
     - Moderate
     - ``spx_shift_<corner>.lib`` per corner, written from the shift constraints in a session of its own,
       read back and compared with flat timing like the functional ones.
     - ``make views``
   * - H3
     - The ECO sign-off's fault ``kit_rc_unscaled`` named the install locations of the flow and the kit,
       so the sign-off failed where they are installed elsewhere.
     - Minor
     - The fault takes ``$FLOW_HOME`` and ``$PDK_ROOT``, as the rest of the configuration does.
     - ECO sign-off ``faults`` check
   * - H4
     - Row E8: the kit-update list check had a planted fault only for a missing banned cell.
     - Minor
     - See row E8.
     - See row E8
   * - H5
     - Row E9: ECO legalization had no displacement bound.
     - Moderate
     - See row E9. On the release 1.1 layouts the bound also decided the placement density (0.5), since
       denser placements moved cells 15.1 and 28.3 um.
     - See row E9
   * - H6
     - Clock skew after the ECO was 0.318 ns, against the plan's "under 0.3 ns".
     - Minor
     - The plan states the cause (section Clock tree): the ECO keeps the tree and the extra met3 and met4
       capacitance slows the long branches most, about 0.02 ns. Release 1.1 measures 0.27 ns frozen and
       0.29 ns after the ECO.
     - Sign-off ``clock_skew_ns`` of both variants, recorded in runs/signoff.csv
