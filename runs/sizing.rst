Sizing
======

The filter taps set the area. The whole design was synthesized at 78 MHz on the ss corner at four
values of ``TAPS``, with the flow's synthesis settings (registers kept, scan flops left to the
floorplan), from commit 1ab5cc1 with ``make taps TAPS_VALUES="6 8 11 12"``. Logic cells are counted as
the sign-off size check counts them: every mapped cell except buffers, ties and the seven macros.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Flops
     - Distance from 38,000
   * - 6
     - 26,321
     - 4,371
     - -11,679
   * - 8 (planned)
     - 30,701
     - 4,823
     - -7,299
   * - 11
     - 37,051
     - 5,509
     - -949
   * - 12
     - 39,385
     - 5,735
     - +1,385

Each tap adds about 2,200 cells: one 16x16 multiplier in the filter, its carry-save sum inputs, and
the LMS step and coefficient registers of the tap. The count follows ``TAPS`` across the whole range,
because the filter has one real multiplier per tap (review finding R11).

``TAPS`` = 11 comes nearest 38,000 and is the design's value. 12 would overshoot by 1,385 cells, and
8 leaves the block 19% under its estimate. The design is not padded to reach a size.

The counts at 6, 8 and 12 were also taken before 11 was tried, on the same RTL, with the same
figures.
