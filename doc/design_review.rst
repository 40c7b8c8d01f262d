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
     - Transfers to core-side addresses are held off, ready low, while the core is in reset. A
       synchronizer on ``reg_clk`` takes ``core_rst_n`` and masks the ready outputs from the
       assertion on, also for a transfer that has already started. Register-file addresses stay
       accessible.
     - ``core_reset`` run, core-side access stalled through the reset and completed after it, register-file access during it; ``reset_window`` run, ``core_rst_n`` falling at every nanosecond from two core periods before the slave samples a command write, an ``IRQ_STATUS`` clear and a core-side read to past the response, no ready high while it is asserted and each command acting once after the release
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

Speed grade review
------------------

The 100 MHz grade was reviewed for budget faults twice. Rows S1 to S6 come from the review of the
grade's first plan, before any trial. Rows B1 to B10 come from a second review of the plan's section
Speed grade, with only the specification and the plan to hand. Slacks are those of the fast grade's
sign-off timing at ss on the current fast layout (run record *Speed grade*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A shorter multiply or bank-sum stage would split a loop stage: the error of sample n acts on
       y(n + 2) through eight stages in eight cycles, and holding the residual a cycle makes the
       latency 7, which the testbench rejects.
     - Serious
     - No loop stage is split; each meets the register stage's budget by structure (plan, section
       Speed grade). The loop meets as released with synthesis at 10 ns: worst loop stage +0.62 ns
       (bank sums), products +0.68 ns, LMS step +0.75 ns.
     - Trial placement at 10 ns with the loop stages by class (``make fast-classes``); the testbench
       on the RTL and on both fast netlists (sign-off ``bench`` and ``gatesim`` of ``spx-fast``)
   * - S2
     - The release 1.1 model needs 6.93 ns of setup at ss on ``s_axil_araddr`` on the updated kit,
       which at 50 MHz leaves -0.05 ns.
     - Serious
     - Registering the word address at the handshake was planned. The fast layout, synthesized at
       20 ns on ``reg_clk``, meets ``s_axil_araddr`` to ``s_axil_rdata`` with 1.46 ns in flat timing,
       so the read path is unchanged. Its model asks 4.93 ns of setup on ``s_axil_araddr`` at ss,
       against 6.93 ns for the release 1.1 ECO model (hand-off notes).
     - Sign-off setup of the ``reg_clk`` input paths of ``spx-fast``; the ``registers`` bench run;
       ``make views`` (models against flat timing)
   * - S3
     - ``res_tready`` to its output register's enable used about 4 ns at ss on the 78 MHz layout
       against 3.22 ns, and a clock gate's enable needs up to 0.44 ns of setup and sees an earlier
       clock. ``spur_ready`` also reaches enable flops of the spur link.
     - Serious
     - Budgeted at about 2 ns to the gates (plan table). Met as placed: ``res_tready`` and
       ``spur_ready`` reach their gates with 0.67 and 0.53 ns and their flops with 0.63 ns or more,
       so the gates are not moved to the pins. ``spur_ready`` still reaches three enable flops, which
       the plan lists.
     - Port-path slack of both ready inputs at ss, placed and at sign-off (run record *Speed grade*)
   * - S4
     - The delay buffer's port gate takes the acceptance logic that fed ``csb0`` with 3.27 ns at
       78 MHz; with the gate's lead and setup and 12% more wire capacitance it could go negative.
     - Moderate
     - Gate-enable endpoints listed apart. The delay buffer's port gates meet with 1.53 ns, so the
       acceptance logic is shared as before.
     - Clock gate enables in the trial's and the sign-off's class tables
   * - S5
     - One extra stage in the power pass would put bin b's write on bin b + 3's read edge at port 0.
     - Moderate
     - No stage was added. A stage added later comes in pairs or moves the reads to port 1 (plan,
       section Speed grade).
     - ``accumulate`` and ``fft_tones`` bench runs, bit-exact at 10 ns
   * - S6
     - Paths that end at a clock gate's enable lose about 1 ns to the gate's lead and setup.
     - Moderate
     - Gate-enable endpoints budgeted apart (about 7.0 ns, 2 ns for the ready inputs).
     - As S4
   * - B1
     - The register stage's 8.6 ns left out the derate that the row names: 10 - 0.38 - 0.7 - 0.35 =
       8.57 ns, and 8.57 / 1.05 = 8.2 ns. The scan flop's setup was 0.18 ns in one section and
       0.35 ns in another.
     - Moderate
     - Stage budget 8.2 ns (10.8 ns at 78 MHz) after the derate; the setup is 0.35 ns, of which the
       scan multiplexer adds 0.18 ns; the gate-enable row re-derived to 7.0 ns.
     - Sign-off slack by class (run record *Speed grade*)
   * - B2
     - The crossing between ``core_clk`` and ``reg_clk`` was budgeted as a full cycle, but the two
       trees share no path, so the derate on both insertions (about 0.25 ns at ss, 0.09 ns at ff) and
       their offset stay in, and an offset between the two pins was not budgeted.
     - Moderate
     - Crossing budgeted as a stage less about 0.35 ns; hold between the clocks carries the derate and
       offset; the SoC keeps the two clock pins within 0.1 ns (plan and hand-off notes).
     - Sign-off setup and hold of ``spx-fast`` (worst crossing setup +0.51 ns in release 1.2, +0.62 ns in
       release 1.3)
   * - B3
     - The IR bound of 1.28 times the sign-off drop does not show the 3% limit: a drop of 2.6% would
       give 3.3%.
     - Moderate
     - The notes give the measured drop and the bound in figures (hand-off notes, fast grade).
     - Sign-off ``ir`` of ``spx-fast``
   * - B4
     - The fast netlist fills 47% of the core, above the 46% at which the outline was sized and
       outside the floorplan's band of 45 to 46.5%.
     - Minor
     - The outline stays the 78 MHz block's. Release 1.2 reported the utilisation and stopped only
       outside 40 to 60%; since the recovery of release 1.3 the fast floorplan check holds 46.05%
       (46.03% reached in release 1.5, the 46% target open; plan, section Speed grade).
     - ``make fast-check-floorplan``; sign-off ``placement`` figures
   * - B5
     - The products stage went from -0.03 ns placed to +0.68 ns at sign-off, and the plan put the gain
       down to the clock tree, whose skew is only about 0.4 ns.
     - Minor
     - The plan names the post-tree repair and the extraction difference too, and says that the
       shares were not separated; the fast tree's figures are given.
     - Trial and routed class tables (run record *Speed grade*)
   * - B6
     - "At least 0.52 ns" did not match the table's minimum of 0.58 ns (first fast layout).
     - Minor
     - Text corrected to the sign-off's worst setup slack (0.51 ns on the release 1.2 layout; 0.13 ns
       after the recovery of release 1.3).
     - Sign-off ``setup_slack_ns`` of ``spx-fast``
   * - B7
     - The budgets section said that the ready inputs drive only the gates, while the speed grade
       table and text name plain and enable flops too.
     - Minor
     - Text corrected; the 6.4 ns input budget of the ready inputs is the specification's.
     - As S3
   * - B8
     - Port rows left out the port registers' offset from the mean (port skew) and the derate, and
       the macro clock offset was 0.1 ns in one section and 0.2 ns in another.
     - Minor
     - Port rows carry port skew and derate; the macro offset is about 0.1 ns (0.13 ns at most in the
       fast layout).
     - Sign-off ``clocks`` of ``spx-fast`` (port skew 0.28 ns)
   * - B9
     - The clock section gave 0.7 mm of repeated wire as 0.4 ns; at 0.75 ns/mm it is 0.53 ns.
     - Minor
     - Corrected to about 0.5 ns.
     - None needed (arithmetic)
   * - B10
     - With ``res_tready`` low for two cycles a residual would leave at t + 8, so a fixed latency of 6
       needs a condition.
     - Minor
     - The latency is stated for a delivered sample with ``res_tready`` high; a residual that the link
       cannot take is dropped and counted, as the interface defines.
     - ``backpressure`` bench run

Scan enable and compact derivative review
-----------------------------------------

The plan's sections Scan enable timing and Compact derivative were reviewed by reading, against the
specification, the plan, the compact limits and the release 1.3 constraints, scripts and records. The
compact geometry was recomputed from the flow's own rules: a north-west channel of 76.8 um, bands of
374 um at the west and 412 um in the centre, and pin spans that fit their free edges. C1 is serious.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Timing ``scan_en`` in ``shift`` (input delay 10 ns) would make the SE pin of each of the 5,509
       scan flops a port register. Port skew is the largest offset of a port register from the mean
       arrival over all modes, so the fast layout's 0.39 ns of tree skew would give at least
       0.195 ns, about 0.24 ns on its late side, against its 0.22 ns goal, and ``spx-base`` and
       ``spx-fast`` would no longer pass.
     - Serious
     - The sign-off modes stay as they are. The hand-off notes give, for each layout, the latest
       arrival of ``scan_en`` at any SE or TE pin at ss and the earliest at ff, with the setup and
       hold of the pin that it reaches, on the routed layout with the sign-off's parasitics, and the
       window in which the tester holds ``scan_en`` steady around a capture edge.
     - ``make scan-enable`` on all four layouts, and ``make scan-enable-bad``, on which the
       measurement must fail; the sign-off's ``shift`` mode, unchanged, on every layout
   * - C2
     - The compact layout fills about 61% of its core (1.616 mm2 of macros and about 0.45 mm2 of cells
       and taps in 3.40 mm2), against the 46% of the hand-off sheet, which sized the released
       outline.
     - Moderate
     - The released layouts keep 46%. The derivative's outline is its own specification: a quarter
       less die area, traded against the sheet's routing allowance, with its utilisation band derived
       in the plan and held by the floorplan check.
     - ``make compact-check-floorplan`` and ``compact-check-floorplan-placed``; global routing
       without overflow; sign-off of ``spx_compact``
   * - C3
     - With a maximum die area alone, a 2,500 x 1,250 um or a 3:1 die would pass, and any later change
       of the outline moves every pin under the SoC.
     - Moderate
     - A die area window of 3.45 to 3.50 mm2 in the compact limits, the 2:1 shape held by the
       floorplan check, and the outline fixed at the first floorplan.
     - The sign-off's ``die_area_um2`` goal; ``make compact-check-floorplan-bad``, which must fail on
       a die three times as wide as tall
   * - C4
     - Holding only ``test_mode`` in ``shift`` would drop the case analysis of both resets, leave the
       reset paths unconstrained in ``shift`` with the synchronisers bypassed, and fail the crossing
       check, whose reset entries cover ``func`` only.
     - Moderate
     - Withdrawn with C1: the shift constraints stay as they are.
     - The sign-off's ``shift`` mode on every layout
