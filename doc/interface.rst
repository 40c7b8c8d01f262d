Burford-SPX interface
=====================

Burford-SPX (top module ``spx``) takes the ideal transmit reference and the feedback-receiver
observation as two sample streams, returns the cancellation residual as an AXI4-Stream, and
sends spur reports on a 64-bit valid/ready link. Software controls it through an AXI4-Lite slave
on ``reg_clk`` and is told of events by one level interrupt. This page gives everything that is
seen at the ports and registers. The arithmetic behind the residual and the reports is defined in
the plan (*Burford-SPX plan*, sections *Canceller* and *Spectrum path*).

All times are in core cycles of ``core_clk`` (12.82 ns, 10.00 ns in the fast grade) unless a
``reg_clk`` cycle is named. An edge means a rising edge. A signal is *sampled at edge t* when the
block, or the device that receives it, registers it at edge t.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 78 MHz (100 MHz in the fast grade). Every datapath unit, the macros and both stream interfaces.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 39 MHz (50 MHz in the fast grade), made outside by dividing the source of ``core_clk`` by two. Its
       rising edges coincide with every other rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low, asserted asynchronously, released through a two-stage
       synchronizer on ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low, asserted asynchronously, released through a two-stage
       synchronizer on ``reg_clk``.
   * - ``ref_valid``
     - in
     - 1
     - core
     - Reference sample strobe. One sample per high cycle.
   * - ``ref_i``, ``ref_q``
     - in
     - 16 each
     - core
     - Reference sample, two's complement, full scale ±1 (Q1.15).
   * - ``obs_valid``
     - in
     - 1
     - core
     - Observation sample strobe. Each accepted observation starts a sample slot.
   * - ``obs_i``, ``obs_q``
     - in
     - 12 each
     - core
     - Observation sample, two's complement, full scale ±1 (Q1.11).
   * - ``res_tdata``
     - out
     - 32
     - core
     - Residual sample: I in [15:0], Q in [31:16], two's complement Q1.15.
   * - ``res_tvalid``
     - out
     - 1
     - core
     - AXI4-Stream valid.
   * - ``res_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready.
   * - ``spur_data``
     - out
     - 64
     - core
     - Spur record, see `Spur records`_.
   * - ``spur_valid``
     - out
     - 1
     - core
     - Record valid. Stays high, with the record unchanged, until accepted.
   * - ``spur_ready``
     - in
     - 1
     - core
     - Record accepted at an edge where ``spur_valid`` and ``spur_ready`` are both high.
   * - ``s_axil_*``
     - both
     -
     - reg
     - AXI4-Lite slave, 12-bit address, 32-bit data: ``awaddr``, ``awvalid``, ``awready``,
       ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``,
       ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``.
   * - ``irq``
     - out
     - 1
     - reg
     - Interrupt, active high, level. High while any enabled cause in ``IRQ_STATUS`` is set.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Low in functional operation. When high, the reset synchronizers are bypassed and
       the reset ports drive the flops directly.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Low in functional operation. When high, every clock gate is open.
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs. Chain 0 holds the ``reg_clk`` flops, chains 1 to 7 the ``core_clk`` flops.
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs.

Input streams
-------------

The block samples ``ref_valid`` and ``obs_valid`` at every ``core_clk`` edge. A sample is
*accepted* when its valid is high, ``CTRL.RUN`` is set, the core is out of reset, and no sample of
the same stream was accepted at any of the three previous edges. A sample that arrives less than
four cycles after the previous accepted sample of its stream is dropped: it increments
``REF_DROP_COUNT`` or ``OBS_DROP_COUNT`` and sets ``IRQ_STATUS.REF_DROP`` or ``OBS_DROP``. A
sample presented while ``RUN`` is clear is ignored. It is neither accepted nor counted, and it does
not count as the previous sample for the rate check.

Gaps are allowed in both streams. The streams are paired by arrival order, not by count. Each
accepted reference sample is written to the delay buffer. When an observation is accepted at edge
t, the reference samples accepted at edges before t are the ones that exist for it, so a reference
sample accepted at the same edge as an observation belongs to the next observation. The plan
gives the exact rule (*Burford-SPX plan*, section *Pairing and the delay buffer*).

Residual stream
---------------

Each accepted observation produces exactly one residual sample. With ``res_tready`` high, an
observation sampled at edge t is presented so that the downstream device samples it at edge
t + 6, for every sample. This latency of 6 cycles is fixed.

The residual stream has no flow control inside the block. A presented sample holds
``res_tdata`` and ``res_tvalid`` until accepted, as AXI4-Stream requires. When a new residual
reaches the output register while the previous one is still presented and not accepted at that
edge, the new residual is dropped: ``RES_DROP_COUNT`` increments and ``IRQ_STATUS.RES_DROP`` is
set. The samples that are sent are therefore always a subsequence of the residual sequence, in
order, and the count of dropped samples makes up the difference. A residual that is dropped at the
output is still taken by the spectrum path.

Spur records
------------

A spur report is sent once per accumulation period, when the last frame of the period has been
accumulated. The first record of a report is presented 3,399 cycles after the edge that samples
the last observation of the period's last frame. A report is one to eight records, strongest bin
first, sent back to back as ``spur_ready`` allows. When no bin lies above the threshold, the report
is a single record with ``COUNT`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``POWER``
     - Accumulated power of the bin, in units of 4\ :sup:`EXP` (0 in an empty report)
   * - [40:32]
     - ``BIN``
     - FFT bin, 0 to 511 (0 in an empty report)
   * - [43:41]
     - ``RANK``
     - Position in the report, 0 for the strongest bin
   * - [44]
     - ``LAST``
     - Set on the last record of the report
   * - [48:45]
     - ``COUNT``
     - Number of bins in the report, 0 to 8
   * - [53:49]
     - ``EXP``
     - Accumulation exponent E of the period, 0 to 18
   * - [61:54]
     - ``SEQ``
     - Report sequence number, modulo 256. It counts every completed report, sent or dropped,
       from 0 after a core reset
   * - [63:62]
     -
     - Zero

The spur link holds one report. A report that completes while records of the previous report
are still waiting to be accepted is dropped whole, and so is one that completes at the edge where
the last record of the previous report is accepted: ``REPORT_DROP_COUNT`` increments and
``IRQ_STATUS.REPORT_DROP`` is set. Its ``SEQ`` number is used up, so software sees the gap. A
report that is queued sets ``IRQ_STATUS.REPORT``.

Registers
---------

Addresses are byte offsets on the AXI4-Lite slave. Bits [1:0] of the address are ignored. Every
register is 32 bits wide. Unlisted bits read as zero and ignore writes. Unmapped addresses read
as zero, ignore writes and respond OKAY.

The register file (offsets below 0x100) lives on ``reg_clk`` and stays accessible while the core
is in reset. The core-side registers (offsets from 0x100) hold core commands, core status,
counters and coefficient readback. While the core is in reset, a transfer to a core-side address
is held off with its ready outputs low, and it completes normally once the core has left reset.
``core_rst_n`` stops a core-side transfer at once, so ``awready`` and ``wready`` (``arready`` for a
read) can fall again before the handshake when the reset is asserted after they have risen.

.. list-table:: Register file
   :header-rows: 1
   :widths: 9 17 7 9 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53505801
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: accept input samples. [1] ``LMS_EN``: adapt the coefficients.
       [2] ``FFT_EN``: run the spectrum path
   * - 0x008
     - ``LMS_MU``
     - RW
     - 12
     - [4:0] ``MU``: LMS step 2\ :sup:`-MU`
   * - 0x00C
     - ``DELAY_VALUE``
     - RW
     - 2
     - [9:0] delay D to load with ``CMD.LOAD_DELAY``
   * - 0x010
     - ``CORR_LAG_START``
     - RW
     - 0
     - [9:0] first lag of a correlator sweep
   * - 0x014
     - ``CORR_LAG_COUNT``
     - RW
     - 63
     - [9:0] number of lags in a sweep, minus one
   * - 0x018
     - ``CORR_LENGTH``
     - RW
     - 255
     - [15:0] samples accumulated for each lag, minus one
   * - 0x01C
     - ``ACC_FRAMES``
     - RW
     - 0
     - [7:0] frames in an accumulation period, minus one
   * - 0x020
     - ``THRESHOLD``
     - RW
     - 0
     - [15:0] ``MANT``, [20:16] ``EXP``: spur threshold ``MANT`` x 4\ :sup:`EXP`, in the units of
       ``POWER`` at E = 0
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0] one enable for each bit of ``IRQ_STATUS``
   * - 0x028
     - ``TAPS``
     - RO
     - ``TAPS``
     - [3:0] number of filter taps built
   * - 0x040 + 4k
     - ``COEF_START[k]``
     - RW
     - 0
     - k = 0 to 11. [15:0] real, [31:16] imaginary start value of coefficient k (Q2.14). For
       k >= ``TAPS`` the register reads as zero and ignores writes

.. list-table:: Core-side registers
   :header-rows: 1
   :widths: 9 19 7 7 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``CMD``
     - WO
     -
     - Write 1 to act, reads as zero. [0] ``CORR_START``: arm a correlator sweep.
       [1] ``LOAD_DELAY``: load D from ``DELAY_VALUE`` and restart the coefficients.
       [2] ``CLEAR_COUNTERS``: clear the four drop counters
   * - 0x104
     - ``STATUS``
     - RO
     - 0
     - [0] ``CORR_BUSY``: a sweep is armed or running, or its result is not applied yet.
       [1] ``CORR_CLAMPED``: the last sweep's delay was clamped. [2] ``LMS_ACTIVE``: the last
       slot adapted the coefficients. [3] ``FFT_BUSY``: a transform or power pass is running.
       [4] ``REPORT_BUSY``: records are waiting on the spur link
   * - 0x108
     - ``DELAY``
     - RO
     - 2
     - [9:0] delay D in effect
   * - 0x10C
     - ``FILL``
     - RO
     - 0
     - [10:0] reference samples written since the core reset, up to 1,024
   * - 0x110
     - ``CORR_LAG``
     - RO
     - 0
     - [9:0] best lag of the last completed sweep
   * - 0x114
     - ``CORR_PEAK``
     - RO
     - 0
     - [18:0] magnitude at that lag
   * - 0x118
     - ``ACC_STATUS``
     - RO
     - 0
     - [4:0] exponent E of the accumulation period in progress. [15:8] ``SEQ`` of the next report
   * - 0x120
     - ``IRQ_STATUS``
     - RO, W1C
     - 0
     - Sticky causes, cleared by writing 1. [0] ``CORR_DONE``, [1] ``REF_DROP``, [2] ``OBS_DROP``,
       [3] ``RES_DROP``, [4] ``REPORT_DROP``, [5] ``REPORT``
   * - 0x124
     - ``REF_DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped reference samples, saturating
   * - 0x128
     - ``OBS_DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped observation samples, saturating
   * - 0x12C
     - ``RES_DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped residual samples, saturating
   * - 0x130
     - ``REPORT_DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped reports, saturating
   * - 0x140 + 4k
     - ``COEF[k]``
     - RO
     - 0
     - k = 0 to 11. [15:0] real, [31:16] imaginary coefficient h\ :sub:`k` in use (Q2.14). Zero
       for k >= ``TAPS``

AXI4-Lite transfers
-------------------

The slave handles one transfer at a time. A write needs both ``awvalid`` and ``wvalid``. They may
arrive in either order or together, and the slave raises ``awready`` and ``wready`` together for one
cycle once both are present. ``bvalid`` follows and stays high until ``bready``. A read raises
``arready`` for one cycle and then ``rvalid`` with the data until ``rready``. ``bresp`` and
``rresp`` are always OKAY. Byte lanes whose ``wstrb`` bit is clear are left unchanged in RW
registers and are taken as zero in ``CMD`` and ``IRQ_STATUS``.

While ``reg_rst_n`` is asserted, every ready and valid output of the slave is low, ``irq`` is low,
and the register file returns to its reset values. Clearing ``CTRL.RUN`` stops the core from
accepting samples, so a register reset stops the core at its next sample slot.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write and read valid in the same ``reg_clk`` cycle, idle slave
     - The write is served first. A read of the same register returns the written value.
   * - Software ``LOAD_DELAY`` and the end of a correlator sweep apply D at the same slot
     - The software value is applied. The sweep still records ``CORR_LAG``, ``CORR_PEAK``,
       ``CORR_CLAMPED`` and sets ``CORR_DONE``.
   * - ``IRQ_STATUS`` write of 1 to a cause in the same core cycle as a new event of that cause
     - The cause stays set.
   * - ``CLEAR_COUNTERS`` in the same core cycle as a drop event
     - The counter is cleared and then counts the event, so it reads 1.
   * - ``CORR_START`` while ``CORR_BUSY`` is set
     - Ignored.
   * - Two ``LOAD_DELAY`` commands before one slot
     - The later one applies, with the ``DELAY_VALUE`` taken when it was issued.
   * - Any command or core-side access while ``core_rst_n`` is asserted
     - Held off with ready low. It completes after the core leaves reset and then acts once.
   * - ``reg_rst_n`` or ``core_rst_n`` asserted alone
     - The other domain keeps running. No command is created by either reset, whatever the number
       of commands issued before it.
   * - Observation arriving 1 to 3 cycles after the previous accepted one
     - Dropped and counted, see `Input streams`_.
   * - Reference and observation at the same edge
     - The reference sample belongs to the next observation.
   * - ``res_tready`` low when a new residual reaches the output
     - The new residual is dropped and counted, see `Residual stream`_.
   * - A report completes while the previous one is still on the spur link, including at the edge
       where the previous report's last record is accepted
     - The new report is dropped whole and counted, see `Spur records`_.
   * - Software writes ``CTRL``, ``LMS_MU``, ``ACC_FRAMES``, ``THRESHOLD`` or the correlator
       settings while samples flow
     - Each value is used from the next slot, frame or sweep that reads it. Change them while
       ``RUN`` is clear where the exact slot matters.

When settings are read
----------------------

- ``CORR_LAG_START``, ``CORR_LAG_COUNT`` and ``CORR_LENGTH`` are taken when ``CORR_START`` is
  accepted, so a sweep runs on the values of that moment.
- ``DELAY_VALUE`` is taken when ``LOAD_DELAY`` is issued. ``COEF_START`` is read at the slot where
  the new delay applies.
- ``LMS_MU`` and ``CTRL.LMS_EN`` are read at every slot.
- ``ACC_FRAMES`` and ``THRESHOLD`` are read by the spectrum path while it processes a frame, up to
  about 3,500 cycles after the frame's last sample. Change them only while ``FFT_EN`` is clear.
- ``CORR_LAG``, ``CORR_PEAK`` and ``CORR_CLAMPED`` change when the sweep's result is computed, and
  ``CORR_DONE`` is raised when it is applied, at the second slot after the sweep's last sample.
- ``ACC_STATUS`` gives the exponent of the period in progress once its first frame is accumulated. It
  is zero after a core reset and after ``FFT_EN`` is cleared, and is defined only while a period is in
  progress.
- Clearing ``FFT_EN`` abandons a transform whose report has not been handed to the spur link, and
  that report uses up no ``SEQ`` number. Setting it again starts frame numbering from zero.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the other running.

While ``core_rst_n`` is asserted, the input streams are ignored, ``res_tvalid`` and
``spur_valid`` are low, the drop counters, the sticky causes and the spectrum path are cleared, D
returns to 2, the coefficients to zero and the fill count to zero. Core-side AXI4-Lite transfers
are held off from the assertion on, including one whose ready outputs are already high, and the
register file stays accessible. The delay buffer keeps stale words after a
core reset and unknown ones after power-up. Positions not written since the reset read as zero.

While ``reg_rst_n`` is asserted, every AXI4-Lite ready and valid output is low, ``irq`` is low, and
the register file returns to its reset values. The core keeps its state, and stops accepting
samples because ``CTRL.RUN`` is clear.

A transfer issued in the first ``reg_clk`` cycle after either reset ends is served normally.
