Burford-SPX verification
========================

The block is verified against the bit-exact reference model ``model/spx_model.py`` with one
self-checking top-level testbench, ``tb/spx_tb.sv``. The model and the testbench were written from
the specification (*Burford-SPX plan* and *Burford-SPX interface*), not from the RTL. The model is
checked in turn by its own unit tests against independent references (NumPy's FFT, direct sums,
brute-force searches).

How the testbench works
-----------------------

``model/gen_cases.py`` builds every run as a scenario. It steps the model one core edge at a time
with exactly the stimulus that the testbench will drive, and writes the stimulus, the scripted
actions (register transfers, resets, back-pressure changes) and the expected residuals, spur
records and register values into ``tests/cases/``. The testbench drives the stimulus, carries out
the actions, and compares everything that leaves the block.

Residual and report drops depend on the output ports' timing, which the model does not hold. The
testbench checks instead that what is sent is an in-order subsequence of the model's sequence and
that ``RES_DROP_COUNT`` and ``REPORT_DROP_COUNT`` make up the difference exactly. Register transfers
run beside the streams, so a scenario leaves the streams idle around every transfer whose exact slot
the model cannot know. The testbench also checks the interface's rules on every cycle: the
residual latency of 6 cycles with ``res_tready`` high, no ready output while the logic behind it is
in reset, and valid outputs held until accepted.

``reg_clk`` is made in the testbench from the same source as ``core_clk``, rising on every even
core edge. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``workload``
     - Sustained full-rate traffic on both streams with the LMS adapting and the spectrum path
       reporting every spectrum. Prints the throughput and latency figures and gives the activity for
       power
   * - ``core_reset``
     - Core reset in mid-traffic at both ``reg_clk`` phases, D = 300 over stale buffer words, a
       core-side access stalled through the reset while register-file accesses complete, an access in
       the first cycle after release, no command created by the reset, a correlator sweep at large lags
       that waits for the fill count
   * - ``reg_reset``
     - Register reset alone in mid-traffic at both phases, the core's outputs exact, ``RUN`` cleared,
       no command created, an access in the first cycle after release
   * - ``backpressure``
     - Random and long stalls on both links, subsequence and drop-count checks, a held report sent
       after ``FFT_EN`` is cleared
   * - ``rates``
     - Rate errors at both parities, irregular gaps, pairing after a dropped observation and after a
       dropped reference, a core reset that ends between ``ref_valid`` and ``obs_valid``, the newest
       reference at every offset from the slot
   * - ``lms``
     - Bit-exact residuals and coefficients during adaptation at step sizes from 2\ :sup:`0` to
       2\ :sup:`-31`, saturation of the state and residual, restarts at a new delay, single
       one-LSB steps after a restart and after a reset, a walk of the state into the top of its
       range and back, and adaptation off. Runs in test mode, with the reset synchronizers bypassed.
       Starts with the LMS update latency measurement
   * - ``fft_tones``
     - Full-scale tones at 45-degree bins, a full-scale two-tone frame, spurs around an absolute
       threshold under frames that set E to 4, 6 and 10, a transform abandoned by clearing ``FFT_EN``
   * - ``accumulate``
     - Rising exponents in one period, a quiet frame after a loud one, E read in mid-period, an
       abandoned period, an empty report
   * - ``irq``
     - Every interrupt cause raised at both core-edge phases relative to ``reg_clk``, enables, a
       correlator start and cause clears issued repeatedly acting once each
   * - ``correlator``
     - True delay at the bottom of the range (clamped), at lag 100 with a software ``LOAD_DELAY`` at
       the slot that applies the sweep's result, and at the top of the range
   * - ``registers``
     - Reset values, read-only and unlisted bits, byte strobes, ignored address bits, unmapped
       addresses, a write and read of one register in the same cycle, ``LOAD_DELAY`` clamping and
       counter saturation
   * - ``reset_window``
     - ``core_rst_n`` falling at every nanosecond from two core periods before the slave first samples
       a core-side transfer to past its response, and once well before and well after, for a
       ``CORR_START``, a ``LOAD_DELAY``, an ``IRQ_STATUS`` clear and a read of ``DELAY``. Checks that
       no ready output is high at a ``reg_clk`` edge while the reset is asserted, that the transfer
       completes with OKAY after the release, and that the command then acts exactly once. Has no
       case folder and judges no residuals

The sign-off tool runs all twelve on the RTL (its ``bench`` check), measures line and branch
coverage over them (``coverage``), and draws mutants (``mutants``). ``scripts/bench_taps.sh`` builds
copies of the RTL at ``TAPS`` = 6 and 12, the ends of the allowed range, and runs ``lms`` and
``workload`` on each against cases generated for that size. It was seen to fail when the cases were
generated for another size than the RTL's.

LMS update latency
------------------

The error of a sample must reach the coefficients in use within 8 cycles. The testbench measures
this loop at the pins, because the sign-off tool does not let a bench reach inside the design and
the gate-level runs have no hierarchy to reach into. ``COEF[k]`` reads the coefficients that the
filter uses, and the slave samples it at the edge of the read handshake. A read whose handshake
falls on edge h therefore returns the set registered up to edge h - 1.

The ``lms`` run measures the loop before it starts its case. It drives observations of its own
against one constant reference, about 50 cycles apart, so every change of ``COEF[0]`` belongs to
exactly one error. For an observation captured at edge t the error register loads at edge t + 1,
and the latency runs from that edge to the edge that registers the new set. Each observation gets
three reads of ``COEF[0]``: one just before it, one aimed at an offset after the error edge, and one
40 cycles after it. Over 24 updates at ``MU`` = 0 the aimed read steps from 1 to 12 cycles, so each
update gives a lower or an upper bound, and together they fix the latency to the cycle. The figure
is the smallest upper bound, or the largest lower bound where that is larger, so one slow update
raises it. The run prints it as ``FIGURE lms_update_cycles`` (the sign-off figure
``bench_lms_update_cycles``) and fails when it, or the lower bound of any single update, exceeds
8 cycles. You can plant a tighter bound with ``+lms_bound=N``. The measurement is kept out of
``workload`` so that the cycle count and activity of that run stay as recorded.

Not every error moves a coefficient. The other slots of the measurement are counted apart and give
no latency:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Slots
     - Outcome
   * - Four at ``MU`` = 31
     - The step is 0 or -1 LSB of the state, so ``COEF[0]`` mostly stays. An unchanged slot is
       counted as such, and one that changes is timed like any update
   * - Two with ``LMS_EN`` clear
     - Any change fails
   * - One after ``LOAD_DELAY``
     - ``COEF[0]`` must read ``COEF_START[0]`` within the bound
   * - One with a core reset asserted in the cycle after the error edge
     - The update is abandoned and ``COEF[0]`` must read zero

A timed update at ``MU`` = 0 with no change within 40 cycles fails, and so does a change with no
error pending. The measurement was seen to fail with ``+lms_bound=1``, and on a copy of the RTL
whose coefficient load was delayed by seven register stages, where it measured 9 cycles.

Results
-------

Measured on the design at ``TAPS`` = 11 by the sign-off's function checks, in the frozen layout's record
run of release 1.5 (commit 15f2dcb):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Runs passing on the RTL
     - 12 of 12
   * - Cycles per sample, workload
     - 4.0
   * - Cycles per spectrum, workload
     - 4,096
   * - Residual latency, min and max
     - 6 and 6 cycles
   * - LMS update latency, ``lms``
     - 2 cycles
   * - Line and branch coverage
     - 98.8% and 98.6%
   * - Mutants caught
     - 28 of 30 over all modules (one more set aside by rule), 18 of 20 in control logic
   * - ``TAPS`` = 6 and 12, ``lms`` and ``workload``
     - pass

The 100 MHz grade uses the same RTL, testbench and cases. Its sign-off runs the bench with the core
clock at 10 ns and the register clock at 20 ns (``design_fast.json``), on the RTL and, from three random
starts and from all ones, on its synthesized and final netlists. In the fast grade's record run all
twelve runs passed at every level, with the same figures as above (4.0 cycles per sample, 4,096 per
spectrum, residual latency 6 and 6 cycles, LMS update 2 cycles), and the same coverage and mutant
results, survivors included.

The compact derivative runs the same bench at 12.82 ns (``design.json``) on the RTL and on its own
synthesized and final netlists, from the updated kit. In its record run all twelve runs passed at every
level with the figures above, and the same coverage and mutant results, survivors included.

Mutants that survive
--------------------

Each survivor of the sign-off tool's draw was worked through. The ones below could not be
exposed by any stimulus, for the reason given. They are listed because the tool could not prove
them equal within its time limit.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no test exposes it
   * - ``spx_power``: bit 17 of the hold input of ``power_new`` inverted
     - ``power_new`` is read only at the edge after it loads, so a changed hold value is never read.
   * - ``spx_peak``: bit 3 of ``report_exp`` inverted at its output
     - The register then toggles on every edge of the peak search's gated clock, and the search
       always runs the same even number of edges, so the value read is always the loaded one.
   * - ``spx_delay_buffer``: ``ref_accept | write_pending`` inverted in the next value of
       ``write_pending``, or ``write_pending`` inverted inside it (drawn in both sets)
     - The mutant drops a held write for one cycle and issues spurious rewrites of the last reference
       word at its own address with its own data. Every word still reaches the buffer before the read
       that needs it, and positions written before the first reference after a reset read as zero.
   * - ``spx_fft``: the bin-read select of ``u_fft_ram0_1`` stuck at 1, so its read port opens on
       every bin read (release 1.1)
     - The extra reads land in the wrapper's read-data register in cycles where the power pass takes the
       other macro's data (``bin_select``, ``engine_pair``), and the next wanted read of that macro
       overwrites them first. The port gate then opens more often, which changes power only.
   * - ``spx_regs``: ``!write_stalled`` stuck at 1 in ``write_now`` (control set)
     - A core-side write that waits through a core reset then flips its command toggle at every
       ``reg_clk`` edge of the wait. Every flip before the core's in-reset level falls is absorbed.
       The flip at the edge where the register-side synchronizer releases gives one extra pulse, one
       ``reg_clk`` cycle before the handshake's, in a core fresh from reset. A second
       ``CORR_START`` finds the sweep busy, a ``LOAD_DELAY`` loads the same D and meets no written
       sample before the second one, since the fill count has just restarted, and a second clear
       finds nothing that the first left. No stimulus at the ports sees the extra pulse.

The survivors are not in ``tb/pending``, because the ``mutants`` check passes (93% of the draw against
85%, 90% of the control draw against 70%) and the sign-off rejects a pending row under which nothing
fails. The port gates'
test enables and selects drew one more mutant in release 1.1, the read select of ``u_fft_ram1_0``
stuck at 1 at the macro's ``csb1``. The sign-off set it aside by rule, because it changes only a
RAM's idle pins, and with the port gate in front of the clock it is equal to the design.

The ``lms`` run holds targeted cases for two earlier survivors: a start value offset by one LSB of
the coefficient state (seen only when the first step after a restart or reset is exactly one LSB),
and a saturation bound that acted 8,192 LSBs early (seen only when the state turns back inside that
window).

What is not tested
------------------

- Events that meet in exactly the same core cycle (a cause clear against a new event of that cause,
  ``CLEAR_COUNTERS`` against a drop). The interface gives their outcome, but the testbench cannot aim
  a register command at one core cycle.
- ``SEQ`` wrapping at 256 reports.
- The LMS update latency of the case traffic. Only the testbench's own isolated observations are
  timed, and the case relies on its bit-exact residuals and coefficients instead.
- Scan shift (``scan_en`` high) in the testbench. Test mode with the reset synchronizers bypassed is
  covered by the ``lms`` run, and ``make scan-sim`` shifts through every chain of each layout's netlist.
- The switch of ``scan_en`` around a capture edge in simulation. Its timing on each routed layout is
  measured instead (``make scan-enable``), and the hand-off notes give the window.
- The delay buffer's unknown words after power-up are not modelled; the gate-level runs of the
  sign-off tool start from random and all-one states.
- The delay from ``core_rst_n`` to the masked ready outputs. The ``reset_window`` run and the
  gate-level runs have no cell delays, and sign-off timing does not follow clear arcs.
  ``make reset-hold-off`` reports the routed path instead, and the hand-off notes give the bound.
- A core-side command that the slave took before ``core_rst_n`` fell is held only to acting at most
  once, because the interface does not say whether a reset that follows the handshake keeps it.
