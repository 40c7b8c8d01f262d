Runs
====

One row for each run that decided something. Each row names the commit whose files made it; a run
on a command-line setting says so. WNS, TNS and hold are at the ss corner, with ideal clocks until the
clock tree exists and with extracted parasitics after routing. Overflow is the global-route estimate after placement (gcell edges over the
adjusted capacity, all still with free tracks). Area is cell, tap and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `Sizing`_ at TAPS = 6, 8, 11, 12
     - 1ab5cc1
     - synthesis
     - see record
     -
     -
     -
     -
     - 26,321 to 39,385 logic cells
   * - `Trial placement`_, TAPS = 8
     - 83f2a78 (RTL as committed in 3595305)
     - detailed placement
     - +0.767
     - 0
     - +0.037
     - 15 edges
     - not run
     - 45.6%
   * - `Trial placement`_, TAPS = 11
     - 1ab5cc1, TAPS=11 on the command line
     - detailed placement
     - +0.630
     - 0
     - +0.038
     - 57 edges
     - not run
     - 46%
   * - `First full pass`_, TAPS = 11
     - 364932a
     - GDS, full sign-off in both modes
     - +0.816
     - 0
     - +0.076 (ff)
     - 0
     - 0
     - 45.9%

   * - `Closure`_, TAPS = 11
     - 82f79fc
     - GDS, full sign-off in both modes
     - +1.010
     - 0
     - +0.125 (ff)
     - 0
     - 0
     - 45.85%
   * - `Kit-update ECO`_ on the closure layout, updated kit
     - 03b5bc5
     - GDS, full sign-off in both modes
     - +0.820
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 45.88%
   * - `Kit-update ECO`_, repaired on extracted parasitics
     - d00f1ad
     - GDS, full sign-off in both modes
     - +0.827
     - 0
     - +0.140 (ff)
     - 0
     - 0
     - 45.89%
   * - `Power recovery`_ trials, eleven, each on c3316ce with the change that the record gives
     - c3316ce + trial
     - GDS, sign-off power check
     - +0.40 to +1.05 (global route)
     - 0
     - see record
     -
     - 0
     - see record
   * - `Power recovery`_, release 1.1 frozen layout, record run
     - 975e2b1
     - GDS, full sign-off in both modes
     - +1.211
     - 0
     - +0.089 (ff)
     - 22
     - 0
     - 45.56%
   * - `Power recovery`_, release 1.1 ECO layout, record run
     - 975e2b1
     - GDS, full sign-off in both modes
     - +0.969
     - 0
     - +0.150 (ff)
     - 22
     - 0
     - 45.60%
   * - `Speed grade`_, fast grade at 10 ns on the updated kit, trial with the RTL of 903aa49
     - 38a1da4
     - placement
     - -0.029
     - -0.029
     - +0.142
     - 201
     -
     - 46% (flow)
   * - `Speed grade`_, first fast layout, record run (views comparison failed on two inputs)
     - 38a1da4
     - GDS, full sign-off in both modes
     - +0.582
     - 0
     - +0.106 (ff)
     - 201
     - 0
     - 47.17%
   * - `Speed grade`_, fast layout with the port nets held (slew on ``test_mode``)
     - f55116d
     - GDS, full sign-off, electrical failed
     - +0.486
     - 0
     - +0.086 (ff)
     - 148
     - 0
     - 46.95%
   * - `Speed grade`_, final fast layout, record run
     - a3a18d5
     - GDS, full sign-off in both modes
     - +0.509
     - 0
     - +0.096 (ff)
     - 148
     - 0
     - 46.91%
   * - Release 1.2 run of all three layouts from a clean checkout, ``--release``, then ``make views``
     - 50c9b8d
     - GDS, full sign-off of ``spx-base``, ``spx-eco`` and ``spx-fast``, views
     - +1.211 / +0.969 / +0.509
     - 0
     - +0.089 / +0.150 / +0.096 (ff)
     - 22 / 22 / 148
     - 0
     - 45.56 / 45.60 / 46.91%
   * - `Fast recovery`_, run 1: scan enable at the whole period, setup margin 0.10 ns (settings in a
       scratch copy, listed in the record)
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - +0.287
     - 0
     - +0.097 (ff)
     - 132
     - not run
     - 46.22%
   * - `Fast recovery`_, run 3: setup repair of failing paths alone
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - +0.173
     - 0
     - +0.114 (ff)
     - 132
     - not run
     - 46.14%
   * - `Fast recovery`_, run 13: density 0.60, port buffers locked
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - +0.103
     - 0
     - +0.100 (ff)
     - 111
     - not run
     - 45.96%
   * - `Fast recovery`_, run 17: no drive-2 tree cells, register tree never later
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - -0.007
     - -0.012
     - +0.115 (ff)
     - 111
     - not run
     - 46.02%
   * - `Fast recovery`_, run 20: setup margin 0.15 ns
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - +0.083
     - 0
     - +0.120 (ff)
     - 111
     - not run
     - 46.01%
   * - `Fast recovery`_, run 24: run 13's tree with early leaves delayed (clock slew failed)
     - ce84c44 and working tree
     - routed; sign-off power, slack and clocks only
     - +0.060
     - 0
     - +0.104 (ff)
     - 111
     - not run
     - 45.99%
   * - `Fast recovery`_, run 26, record run of the fast layout, then ``make views``
     - 0918d8b (figures recorded in 2a8591d)
     - GDS, full sign-off in both modes, views
     - +0.134
     - 0
     - +0.108 (ff)
     - 111
     - 0
     - 46.04%
   * - Release 1.3 run of all three layouts from a clean checkout, ``--release``, then ``make views``
       (a first release run of ac5ea4d stopped on the fast layout's pending row, `Fast recovery`_)
     - b714880
     - GDS, full sign-off of ``spx-base``, ``spx-eco`` and ``spx-fast``, views
     - +1.211 / +0.969 / +0.134
     - 0
     - +0.089 / +0.150 / +0.108 (ff)
     - 22 / 22 / 111
     - 0
     - 45.56 / 45.60 / 46.04%
   * - `Compact`_ run 1: derived outline, fast grade's settings, density 0.60
     - bc2708b
     - GDS; sign-off timing, clocks, power and IR
     - +0.561
     - 0
     - +0.041 (ff)
     - 2,242
     - 0
     - 60.68%
   * - `Compact`_ runs 2 to 6 (density 0.70, taken; synthesis at 12.30 ns; density 0.80; setup margin
       0.05 ns; early leaves from 0.10 ns), each from a copy of the settings with its one change in a
       scratch folder (run 3 with ``SYNTH_PERIOD=12.30`` on the command line)
     - 8514b43 (run 2)
     - GDS (run 5 stopped at global route); sign-off timing, clocks and power
     - +0.270 (run 2)
     - 0
     - +0.084 (ff)
     - 5,187
     - 0
     - 60.58%
   * - `Compact`_ full sign-off of run 2's layout, then ``--record`` with the figure checks and faults
     - d824d25, 404453f
     - full sign-off of ``spx_compact``
     - +0.270
     - 0
     - +0.084 (ff)
     - 5,187
     - 0
     - 60.58%
   * - Release 1.4 run of all four layouts from a clean checkout, ``--release``, then ``make views`` and
       ``make scan-enable``
     - 404453f
     - GDS, full sign-off of ``spx-base``, ``spx-eco``, ``spx-fast`` and ``spx_compact``, views
     - +1.211 / +0.969 / +0.134 / +0.270
     - 0
     - +0.089 / +0.150 / +0.108 / +0.084 (ff)
     - 22 / 22 / 111 / 5,187
     - 0
     - 45.56 / 45.60 / 46.04 / 60.58%

   * - `Reset hold-off`_: first layouts of the fixed RTL; sign-off slack only for fast and compact
     - 962bd46
     - GDS; sign-off slack (fast, compact)
     - +0.165 (fast) / +0.107 (compact)
     - 0
     - +0.033 / +0.103 (ff)
     - 165 / 1,236
     - not run
     - see record
   * - `Reset hold-off`_: record runs of the frozen and ECO layouts, replaced when the 78 MHz grade
       took held port buffers (views of the frozen layout failed on ``scan_in[2]``)
     - 5137370
     - GDS, full sign-off of ``spx-base`` and ``spx-eco``
     - +1.411 (frozen)
     - 0
     - +0.116 (frozen, ff)
     - 46
     - 0
     - 45.59%
   * - `Reset hold-off`_: record runs of the four layouts, then ``make views``, ``make scan-enable``
       and ``make reset-hold-off``
     - 15f2dcb
     - GDS, full sign-off of ``spx-base``, ``spx-eco``, ``spx-fast`` and ``spx_compact``, views
     - +1.329 / +1.168 / +0.165 / +0.107
     - 0
     - +0.121 / +0.138 / +0.033 / +0.103 (ff)
     - 46 / 46 / 165 / 1,236
     - 0
     - 45.55 / 45.59 / 46.03 / 60.65%
   * - `Compact clock tree`_: tree builder options, gate reassignment and trunk placements on the
       compact placement, judged on placement estimates after the tree; none taken
     - 15f2dcb, analysis session outside the repository
     - clock tree
     - see record
     -
     -
     - 1,236
     -
     -
   * - `Compact clock tree`_: trunk cells sized for the mean, and gate moves judged by trial; dropped
     - 3a73438 with those two edits, not committed
     - GDS, sign-off clocks (and slack)
     - +0.022 (flow)
     - 0
     - +0.071 (flow, fast corner)
     - 1,236
     - 0
     - 60.6%
   * - `Compact clock tree`_: trunk straightened, root sized, small gates moved; record run of the
       compact layout, then ``make compact-checks``, ``views-compact``, ``scan-enable-compact`` and
       ``compact-reset-hold-off``
     - 8eb7333 (flow of 3a73438)
     - GDS, full sign-off of ``spx_compact``, views
     - +0.271
     - 0
     - +0.087 (ff)
     - 1,236
     - 0
     - 60.61%
   * - Release 1.6 run of all four layouts from a clean checkout, ``--release``, then ``make views``
     - 5732ee6
     - GDS, full sign-off of ``spx-base``, ``spx-eco``, ``spx-fast`` and ``spx_compact``, views
     - +1.329 / +1.168 / +0.165 / +0.271
     - 0
     - +0.121 / +0.138 / +0.033 / +0.087 (ff)
     - 46 / 46 / 165 / 1,236
     - 0
     - 45.55 / 45.59 / 46.03 / 60.61%
   * - `Compact clock tree`_: routed trunk edits on the layout of 8eb7333 (second-level cells moved and
       sized, third-level cells sized, register delay buffer removed or sized), each routed again and
       extracted by the flow; none taken alone
     - 8eb7333, analysis session outside the repository
     - detailed route of the changed nets
     - see record
     -
     -
     - 1,236
     - 0
     -
   * - `Compact clock tree`_: clock ECO stage in earlier forms (third level alone; smallest spread
       first) and with the west third-level cell sized by hand; sign-off slack and clocks checks
     - 9fce958 with those edits, not committed
     - GDS, sign-off slack and clocks
     - +0.103 to +0.271
     - 0
     - +0.057 to +0.108 (ff)
     - 1,236
     - 0
     -
   * - `Compact clock tree`_: branches split and trunk sized on the routed layout; record run of the
       compact layout, then ``make compact-checks``, ``views-compact``, ``scan-enable-compact`` and
       ``compact-reset-hold-off``
     - fb82142 (flow of 9fce958)
     - GDS, full sign-off of ``spx_compact``, views
     - +0.271
     - 0
     - +0.095 (ff)
     - 1,236
     - 0
     - 60.62%
   * - Release 1.7 run of all four layouts from a clean checkout, ``--release``, then ``make views``
     - 1a9ab7c
     - GDS, full sign-off of ``spx-base``, ``spx-eco``, ``spx-fast`` and ``spx_compact``, views
     - +1.329 / +1.168 / +0.165 / +0.271
     - 0
     - +0.121 / +0.138 / +0.033 / +0.095 (ff)
     - 46 / 46 / 165 / 1,236
     - 0
     - 45.55 / 45.59 / 46.03 / 60.62%

Releases
--------

Releases 1.0 to 1.4, 1.6 and 1.7 were each signed off by one release run: ``make signoff SIGNOFF_DEFS=--release``
from a clean checkout of the release commit with the specification's limits beside it, an empty build folder and
an empty HOME, which rebuilds every layout from the RTL and passes only under the release bars (limits
compared, figures within 2% of the record, every fault planted, those marked for release included),
then ``make views``. The RTL was frozen at 903aa49 (``TAPS`` = 11), which added the clock gates that
the power report asked for; releases 1.2 to 1.4 change no RTL. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. Release 1.5 changes the RTL at 962bd46,
because a core-side transfer was accepted and lost during a core reset (the ``reset_window`` run fails
on the earlier RTL), and was signed off by the record runs of its four layouts at 15f2dcb only.
Releases 1.6 and 1.7 keep those frozen, ECO and fast layouts byte for byte and rebuild the compact
layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 47 35

   * - Release
     - Commit
     - What it changed
     - Release run
   * - 1.0
     - 59e212e
     - The frozen layout at 78 MHz on the installed kit and the ECO layout for the kit update; workload
       power 99.40 mW (frozen) and 100.91 mW (ECO) (`Closure`_, `Kit-update ECO`_)
     - About 65 minutes; ``SIGNOFF PASS spx-base`` (31 passed), ``spx-eco`` (32); views 36 of 36 each.
       The checkout was first laid at 47eee93, whose run signed off the frozen layout and stopped on a
       misplaced ECO scan target; 59e212e moves only that target, and make kept the frozen layout's
       results, whose inputs were unchanged
   * - 1.1
     - 2101226
     - Power recovery with clock gates in the RTL: 79.76 mW (frozen) and 81.14 mW (ECO), against goals
       of 94.0 and 95.0 mW; setup at ss +1.211 / +0.969 ns (`Power recovery`_)
     - 54 minutes; ``spx-base`` (31), ``spx-eco`` (32); views 63 of 63 each, both planted view faults
       caught
   * - 1.2
     - 50c9b8d
     - The 100 MHz fast grade on the updated kit in the frozen outline: setup +0.509 ns at ss,
       100.29 mW, 46.91% utilisation, 3.02 ns insertion, 0.280 ns port skew (`Speed grade`_)
     - 89 minutes; ``spx-base`` (31), ``spx-eco`` (32), ``spx-fast`` (32); views 85 of 85 each, both
       planted view faults caught
   * - 1.3
     - b714880
     - Power and area of the fast layout recovered with no RTL change: 100.29 to 94.39 mW, utilisation
       46.91 to 46.04% (target 46% still missed), insertion 3.02 to 2.59 ns, port skew 0.280 to
       0.096 ns (`Fast recovery`_)
     - 85 minutes; the three layouts as in 1.2; views 85 of 85 each. A first run of ac5ea4d stopped on
       the fast layout's pending row
   * - 1.4
     - 404453f
     - The compact derivative ``spx_compact`` in a die of 2,640.40 x 1,319.20 um (3.483 mm², against
       4.663 mm²) with the frozen macro plan and the frozen pins' edges, order, layers and shapes, at
       60.58% utilisation (`Compact`_); the ``scan_en`` arrivals and steady window of all four layouts
       (*Burford-SPX hand-off notes*, section Scan enable timing); the layout tool's own repair
       option, trial commands and messages kept in ``tools/``. The three earlier layouts rebuild with
       byte-equal netlists and DEFs
     - 118 minutes; ``spx-base`` (31), ``spx-eco`` (32), ``spx-fast`` (32), ``spx_compact`` (32); views
       85 of 85 each, both planted view faults caught; ``make scan-enable`` as recorded
   * - 1.5
     - 15f2dcb
     - Core-side transfers held off from the assertion of ``core_rst_n`` (RTL of 962bd46), the 78 MHz
       grade's port buffers held at their pins, all four layouts rebuilt (`Reset hold-off`_)
     - Not made. Record runs: ``spx-base`` (30 passed), ``spx-eco`` (31), ``spx-fast`` (31),
       ``spx_compact`` (31 passed); views 85 of 85 each
   * - 1.6
     - 5732ee6
     - The compact layout's clock trunk straightened and its outlying small clock gates moved: insertion
       2.643 to 2.611 ns and skew 0.342 to 0.298 ns at ss, both held as goals; the other three layouts
       as in release 1.5 (`Compact clock tree`_)
     - 130 minutes; ``spx-base`` (31), ``spx-eco`` (32), ``spx-fast`` (32), ``spx_compact`` (32); views 85
       of 85 each, both planted view faults caught; every DEF equal to the record runs' layouts
   * - 1.7
     - 1a9ab7c
     - The compact layout's trunk split and sized by a clock ECO stage on its routed layout: insertion
       2.611 to 2.465 ns and skew 0.298 to 0.299 ns at ss, both within the derivative's targets of 2.50
       and 0.30 ns, which are held as goals; the other three layouts as in release 1.5 (`Compact clock
       tree`_)
     - 126 minutes; ``spx-base`` (31), ``spx-eco`` (32), ``spx-fast`` (32), ``spx_compact`` (32); views 85
       of 85 each, both planted view faults caught; every DEF equal to the record runs' layouts

Release 1.4 closes the specification, the reference model, the RTL, the testbench, the four layouts
and their full sign-off from one clean release run, the power recovery and its goals, the kit update
and its exact list check, the ECO with its own checks (banned cells, macro placement, cell moves) and
their planted faults, the fast grade with its own checks, goals and the recovery of release 1.3, the
compact derivative in its 3.483 mm² outline with its own checks (floorplan with the 2:1 shape and a
stretched-die fault, pins against the frozen layout with a planted layer change, banned cells, feed
points, scan shift, cells by unit), its die area and port skew goals and its utilisation band, the scan
enable figures of all four layouts with a measurement that fails on a bad input, the review rows C1 to
C4, the layout tool's own options and messages kept in ``tools/``, the hand-off views of all four
layouts with shift-mode models compared with flat timing at four port conditions, and the hand-off
notes. The four-state reset check runs on the RTL, which every layout shares. What stays open is listed
in the README, one line an item, with the record that holds the detail.

.. _Sizing: sizing.rst
.. _Trial placement: trial_placement.rst
.. _First full pass: first_full_pass.rst
.. _Closure: closure.rst
.. _Kit-update ECO: kit_update_eco.rst
.. _Power recovery: power_recovery.rst
.. _Speed grade: speed_grade.rst
.. _Fast recovery: fast_recovery.rst
.. _Compact: compact.rst
.. _Reset hold-off: reset_hold_off.rst
.. _Compact clock tree: compact_clock.rst
