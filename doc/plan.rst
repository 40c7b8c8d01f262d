Burford-SPX plan
================

Burford-SPX is the transmit spur extractor of the satellite-terminal transceiver SoC. It takes the
ideal transmit reference and the feedback-receiver observation, cancels the reference from the
observation with an adaptive filter, and looks for spurs in what is left. The residual leaves the
block as a stream. Every other 512-sample residual frame is transformed, its bin powers are
accumulated over a programmed number of frames, and the eight strongest bins above a threshold
are reported as spur records.

The block is one flat level, ``spx``, on sky130hd: about 38,000 standard cells and seven SRAM
macros at 78 MHz. It is closed on the installed kit first and then takes the kit update by ECO on
the frozen routed database. A faster grade of the same RTL runs at 100 MHz on the updated kit in the
same outline (section Speed grade). Nothing is hardened separately, so the sign-off timing of ``spx``
is the flat timing of the whole block. The ports, registers and the outcome of every request that can
meet another are given in *Burford-SPX interface*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Use
   * - ``core_clk``
     - 78 MHz, 12.82 ns (fast grade 100 MHz, 10.00 ns)
     - 20 MHz, 50 ns
     - every datapath unit, the macros, both stream interfaces
   * - ``reg_clk``
     - 39 MHz, 25.64 ns (fast grade 50 MHz, 20.00 ns)
     - 20 MHz, 50 ns
     - AXI4-Lite slave, register file, interrupt

``reg_clk`` is made outside the block by dividing the source of ``core_clk`` by two, so its rising
edges coincide with every other rising edge of ``core_clk``. The constraints declare it on its own
port, edge-aligned with ``core_clk`` at twice the period, and the two clocks are timed together as
synchronous. No data synchronizer sits between them, and every path between them is a timed
single-cycle path of one core period.

Every crossing is a level or a toggle, never a one-cycle pulse, because a ``reg_clk`` edge sees
only every other core edge. A core event (an error, the end of a correlator sweep, a report) sets a
sticky flag in the core that stays set until the register side clears it, and the register side
reads the flag level. A register-side command (``CORR_START``, ``LOAD_DELAY``,
``CLEAR_COUNTERS``, a cause clear) is a toggle that the core turns into one pulse by comparing it
with a copy taken at every core edge. Multi-bit status is read from core registers, and any value
that a read takes is whole, because every bit is on a timed path. No logic depends on which core
edge a ``reg_clk`` edge falls on, so the block keeps no ``reg_clk`` phase flag, and a core reset
released at either phase of ``reg_clk`` leaves the same behaviour.

Each domain has its own reset, ``core_rst_n`` and ``reg_rst_n``, active low, asserted
asynchronously and released through a two-stage reset synchronizer in its own domain. In test mode
the synchronizer is bypassed so that the reset port drives the flops directly. A reset of one domain
alone leaves the other running. Every flop whose output is read by the other domain takes its own
domain's synchronized reset as a synchronous reset, so its reset value appears on a clock edge and
the crossing stays a timed path. Each domain passes its synchronized in-reset level to the other as
a timed signal.

The register side holds off core-side transfers while the core is in reset. A third two-stage
synchronizer, on ``reg_clk``, takes ``core_rst_n``, so its output falls with the reset and rises two
``reg_clk`` edges after the release, by when the core's own in-reset level has fallen. A transfer
starts only while both levels show the core out of reset. The ready flops of a core-side transfer
are masked by the synchronizer's output, so a reset asserted after a transfer has started stops its
handshake at once, and the slave waits in its accept state until the core has left reset. No command
toggle or read can therefore complete while ``core_rst_n`` is asserted.

A reset of one domain must not create a command. The core's copy of each command toggle has no
reset and follows the toggle at every edge, and the pulse is suppressed while either in-reset level
is high. A toggle that a register reset returns to zero, or a copy that would otherwise restart
from zero after a core reset, therefore never looks like a command.

Two sign-off modes are used. ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis.
``shift`` holds both at 1 and runs both clock ports at 50 ns. Capture uses the functional paths at
the shift frequency, so there is no separate capture mode.

Pairing and the delay buffer
----------------------------

Each accepted reference sample is written to the next position of a 1,024-sample circular buffer
held in two 512x32 macros. Let W\ :sub:`n` be the number of reference samples accepted since the core
reset at edges before the edge that accepts observation n. Position p holds the p-th accepted
reference sample (counting from 0) modulo 1,024, and x(n - j) stands for position W\ :sub:`n` - 1 - j.
A position p is *written* when 0 <= p < W\ :sub:`n`. A read of a position that is not written returns
zero. The fill count of the slot of observation n is min(W\ :sub:`n`, 1024).

This pairs the streams by arrival. A dropped or missing sample in either stream moves no later
pairing, and a reference sample accepted at the same edge as an observation belongs to the next
observation. After a core reset the count restarts from zero, so the pairing restarts with the first
samples accepted after the reset.

The buffer's single read-write port serves one reference write, one filter read and one correlator
read per slot. The reads of the slot of an observation accepted at edge t are issued at edges t + 1
and t + 2. A reference write goes at the first edge after its acceptance that is not such a read
edge, which is at most three edges after it, so every reference sample that belongs to an
observation is in the macro before that observation's reads.

Canceller
---------

**Slot.** Each accepted observation starts a sample slot. The residual of sample n is

   e(n) = sat16( obs(n) x 16 - y(n) )

where obs is the 12-bit observation, sat16 clamps to [-32768, 32767], and y(n) is the rounded filter
output defined below. All values are complex and every operation is applied to the real and the
imaginary part. The filter output y(n) needs only the reference and the coefficients, so it is
computed two slots ahead, during the slot of observation n - 2. y(0) and y(1) after a core reset
are zero.

**Regressor.** A shift register of ``TAPS`` + 1 complex 16-bit entries S[0] to S[TAPS] holds the
delayed reference. In the slot of observation n the buffer is read once, at position
W\ :sub:`n` + 1 - D, and the value (zero if the position is not written) is shifted into S[0] at edge
t + 3. In regular operation that value is x(n + 2 - D), so after the shift S[k] holds the tap-k
sample x(n + 2 - D - k) of y(n + 2). The shift register is zero after a core reset.

**Filter.** With the coefficients h\ :sub:`k` (16-bit Q2.14) in use from edge t + 3 and the entries
S[k] after the shift,

   Y = sum over k = 0 to TAPS - 1 of h\ :sub:`k` S[k]

exactly, as a complex sum of 16 x 16-bit products, and y(n + 2) = (Y + 2\ :sup:`13`) >> 14 with an
arithmetic shift, which rounds half up from Q3.29 to Q.15.

**LMS.** The coefficient state C\ :sub:`k` is a complex pair of 32-bit Q2.30 values, and
h\ :sub:`k` = C\ :sub:`k` >> 16 (the upper 16 bits). In the slot of observation n, at the same edge
t + 3, the whole set loads with the update for e(n). It uses S[1] to S[TAPS] before the shift,
which still hold the regressor x(n - D - k) of y(n):

   s = sgn(Re e(n)) + j sgn(Im e(n)), where sgn(v) = +1 for v >= 0 and -1 otherwise

   d\ :sub:`k` = s conj(S[k + 1]), so Re d = s\ :sub:`r` S\ :sub:`r` + s\ :sub:`i` S\ :sub:`i` and
   Im d = s\ :sub:`i` S\ :sub:`r` - s\ :sub:`r` S\ :sub:`i`

   C\ :sub:`k` = sat32( C\ :sub:`k` + ((d\ :sub:`k` x 2\ :sup:`15`) >> MU) ), with an arithmetic shift

The update runs when ``CTRL.LMS_EN`` is set and the fill count at the slot is at least
D + ``TAPS`` + 1, so the regressor holds only written samples. ``STATUS.LMS_ACTIVE`` shows whether the
last slot adapted. The update needs only adds. The error register loads at edge t + 1 and the
coefficients at t + 3, so the error of sample n is in use two cycles later, well within the 8 cycles
that the specification allows, and it first acts on y(n + 2). This loop is a fixed two-sample
recurrence: the products of y(n + 2) start at t + 3 and its sum must be ready for observation
n + 2, which can be sampled as early as t + 8. It cannot be pipelined further.

**Delay changes.** D lies in [2, 1023 - ``TAPS``]. D = 2 is the smallest delay for which
x(n - D) is written before the slot that computes y(n) starts, and the upper bound keeps every tap
inside the buffer and the LMS start condition within the fill count. ``CMD.LOAD_DELAY`` takes
D from ``DELAY_VALUE``, clamped to that range, and applies it at the next slot. The correlator's
result is applied at the second slot after the last sample of its sweep, whatever the gaps between
slots. At the slot where a new D applies, the read uses the new D, and the coefficients load their
start values (``COEF_START[k]`` x 2\ :sup:`16`) in place of the LMS update. D is 2 and the
coefficients are zero after a core reset.

**Latency.** The observation is registered at the west pins at edge t, the residual at t + 1, and
it then crosses the die in three pipeline stages to the output register at the east pins, which loads
at t + 5. The downstream device samples it at t + 6. The latency is 6 cycles for every sample.

Correlator
----------

``CMD.CORR_START`` arms a sweep over the lags L from ``CORR_LAG_START`` to
L\ :sub:`last` = min(``CORR_LAG_START`` + ``CORR_LAG_COUNT``, 1023). The sweep starts at the first
slot whose fill count is at least L\ :sub:`last` + 1, so every position that it reads is written.
Each slot then adds one sample to the current lag:

   a(L) += csgn(obs(n)) conj(csgn(x(n - L)))

where csgn(v) = sgn(Re v) + j sgn(Im v), and x(n - L) is read at position W\ :sub:`n` - 1 - L. Each
product has parts in {-2, 0, 2}. After ``CORR_LENGTH`` + 1 samples the magnitude
\|Re a\| + \|Im a\| is compared with the best so far, a strictly larger one replaces it (so ties keep
the lower lag), and the sweep moves to the next lag with a cleared sum. The first lag of a sweep
sets the best so far. After the last lag the block
writes D = best lag - floor(``TAPS``/2), clamped to [2, 1023 - ``TAPS``], and sets
``STATUS.CORR_CLAMPED`` when the clamp acted. The result is applied at the second slot after the last
sample, ``CORR_DONE`` is raised, and ``CORR_BUSY`` clears. Software can then start another sweep.

Spectrum path
-------------

**Frames.** While ``CTRL.FFT_EN`` is set, the residual samples are numbered m = 0, 1, 2 and so on
from the first residual after the bit was set (or after a core reset with the bit set). Frame
f = m div 512 holds 512 samples. Even frames are collected, alternately into FFT pair 0 and pair 1,
starting with pair 0, and odd frames are not. Sample i of a frame is written at address
bitrev9(i) of its pair. A word at address a lives in macro a[0] xor a[1] xor ... xor a[8] of the
pair, at row a[8:1]. Clearing ``FFT_EN`` stops the path at once: the frame being collected, any
transform or power pass in progress and the accumulation period are abandoned. A report already
on the spur link is still sent.

A pair is collected in 2,048 cycles at the full sample rate. Its transform and power pass must end
within the next 4,096 cycles, before the other pair's transform begins, so one spectrum comes every
4,096 cycles.

**Transform.** The 512-point decimation-in-time FFT works in place on 16-bit complex words with
block floating point. The twiddle factor W\ :sub:`k`, k = 0 to 255, is
(floor(16384 cos(2 pi k/512) + 0.5), floor(-16384 sin(2 pi k/512) + 0.5)) in Q1.14. For stage
s = 0 to 8, with half = 2\ :sup:`s`:

1. Let M be the largest magnitude of any real or imaginary part of the stage input, where the
   magnitude of v is v for v >= 0 and -v - 1 otherwise. Stage 0 takes M over the collected frame,
   and later stages over the previous stage's results.
2. Choose the shift sh = 0 if M < 2\ :sup:`13`, 1 if M < 2\ :sup:`14`, else 2, and add it to the frame
   exponent e, which starts at 0.
3. For every a with bit s clear, with b = a + half and k = (a mod half) x 2\ :sup:`8 - s`: read
   A = X[a] >> sh and B = X[b] >> sh (arithmetic), form
   T = (B W\ :sub:`k` + 2\ :sup:`13`) >> 14 for each part of the complex product, and write
   X[a] = A + T and X[b] = A - T.

After the shift every input lies in [-8192, 8191], so a butterfly can reach at most
8192 + 11586 = 19778 and never saturates. The result X[k] is in natural bin order. Its true value is
the DFT of the frame divided by 2\ :sup:`e`, with e between 0 and 18. The engine does one butterfly
per cycle: both operands are read through port 1 of the two macros of the pair, and both results are
written through port 0. The operands a and a + 2\ :sup:`s` differ in one address bit, so they are
always in different macros. Nine stages of 256 butterflies with their pipeline flushes take about
2,400 cycles.

**Power and accumulation.** The power pass reads each bin once, in bin order, and forms
p = Re X\ :sup:`2` + Im X\ :sup:`2`, below 2\ :sup:`30`, then p' = p >> 8 (the bits of the largest frame
count, 256). An accumulation period holds P = ``ACC_FRAMES`` + 1 transformed frames, with one
exponent E. The first frame of a period writes acc = p' and sets E = e. Each later frame, in the same
read-modify-write, brings the stored word and p' to E' = max(e, E):

   acc = min( (acc >> 2(E' - E)) + (p' >> 2(E' - e)), 2\ :sup:`32` - 1 )

and E becomes E'. A shift of 32 or more gives zero. The accumulator is one 512x32 macro, and each bin
takes two port-0 cycles (read, then write).

**Peak search and report.** On the last frame of a period each final bin value v also goes to the
peak search. The threshold ``MANT`` x 4\ :sup:`EXP` is absolute, in units of v at E = 0, so a spur's
report does not depend on the loudest frame of the period. It is aligned to E before the search:
A = ``MANT`` >> 2(E - ``EXP``) when E >= ``EXP``, otherwise
A = min(``MANT`` << 2(``EXP`` - E), 2\ :sup:`32` - 1). A bin passes when v > A, which equals
v x 4\ :sup:`E` > ``MANT`` x 4\ :sup:`EXP` exactly. The search keeps the eight largest passing bins in
descending order, ties to the lower bin, and the report is queued on the spur link. The next frame
then starts a new period.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input ports
     - ``spx_input``
     - West-edge capture registers for ``ref_*`` and ``obs_*``, rate check, acceptance
   * - Delay buffer
     - ``spx_delay_buffer``
     - Two 512x32 macros, write pointer, fill count, write scheduling, read addressing and zero fill
   * - Canceller filter
     - ``spx_fir``
     - Regressor shift register, ``TAPS`` real 16x16 multipliers time-shared over the slot, two
       output banks by sample parity, residual subtract and saturate
   * - LMS
     - ``spx_lms``
     - Coefficient state, sign-error update, start values, D changes
   * - Correlator
     - ``spx_correlator``
     - Lag sweep, sign products, best-lag search and clamp
   * - FFT
     - ``spx_fft``
     - Frame schedule, collection, ping-pong pairs, in-place block floating-point transform
   * - Power and peak
     - ``spx_power``, ``spx_peak``
     - Bin power, exponent alignment and accumulation; threshold alignment and top-eight search
   * - Output ports
     - ``spx_residual_out``, ``spx_spur_out``
     - East-edge residual pipeline and AXI4-Stream register; report buffer and spur link
   * - Registers
     - ``spx_regs``
     - AXI4-Lite slave, register file, command toggles, interrupt, on ``reg_clk``
   * - Control
     - ``spx_control``
     - Sample-slot sequencer, command edge detectors, sticky causes, drop counters, in-reset levels
   * - Wrappers
     - ``spx_sram_512x32``, ``spx_sram_256x32``, ``spx_clock_gate``, ``spx_reset_sync``
     - Macro, clock-gate cell and reset synchronizer wrappers

The top module is ``spx``, and each module has its own file under ``rtl/``. The sizing parameter is
``TAPS`` (planned 8, allowed 6 to 12), set once at the first synthesis so that the logic cell count
comes nearest 38,000.

**Slot timing.** For an observation sampled at edge t:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - t
     - Observation captured at the west pins, accepted in the following cycle
   * - t + 1
     - Residual e(n) registered; filter read of the delay buffer issued
   * - t + 2
     - Correlator read issued; read data of the filter read registered beside the macro pins
   * - t + 3
     - Regressor shift and coefficient load (LMS update or start values)
   * - t + 4 to t + 7
     - Products of y(n + 2), one real product per tap and cycle, registered
   * - t + 5 to t + 8
     - Products summed into the output bank of y(n + 2)
   * - t + 5
     - Residual in the east output register, seen by the downstream device at t + 6

Each of the ``TAPS`` multipliers computes one of its tap's four real products per cycle, so the
filter area follows ``TAPS`` across its whole range. Because a slot can start every 4 cycles and the
sum of y(n + 2) ends at t + 8, the two output banks alternate by sample parity: y(n + 2) is summed
into one bank while the other still holds y(n + 1) for the next observation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Ports used
   * - ``u_delay_ram0``, ``u_delay_ram1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - reference delay buffer, 1,024 x 32
     - port 0
   * - ``u_fft_ram0_0``, ``u_fft_ram0_1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - FFT pair 0
     - port 0 write, port 1 read
   * - ``u_fft_ram1_0``, ``u_fft_ram1_1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - FFT pair 1
     - port 0 write, port 1 read
   * - ``u_power_ram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - power accumulator, 512 x 32
     - port 0

Every macro sits behind its wrapper. Read data comes after the falling edge on a typical-only
model, so after the uncertainty, the 10% derate and the capture flop's setup it has about 4.8 ns
to the capture register. Each wrapper registers the read data directly, with no logic between the
macro pin and the flop, and loads that register only at the edge after a read, because the macro's
output is undefined in other cycles. Unused port-1 pins are tied off inside the wrapper, with
``csb1`` high. Each used port is clocked through a gate that opens only in the cycles that
select it (section Scan and clock gating), and the tree places the gated clock within about 0.1 ns of
the register mean. The delay buffer stores the reference sample as Q in [31:16] and I in [15:0], and
the FFT pairs store a complex word the same way.

Timing budgets
--------------

A core cycle is 12.82 ns. Setup uncertainty is 0.38 ns, the derate is 5% early and late on cells and
nets and 10% on the typical-only macros, and a scan flop costs about 0.18 ns at ss. That leaves about
11 ns of logic per stage at ss, 1.60 V, 100 C, where a full adder or a 4:1 mux takes about 1.2 ns. A
16x16 multiply therefore takes a whole stage and is registered before any add. West inputs arrive
5.8 ns into the cycle and leave about 6 ns inside the block, so they are registered next to their pins.
East outputs come straight from flops next to their pins and must arrive by 6.4 ns before the edge.
The ready inputs of the two east links arrive 6.4 ns into the cycle (the link's own budget, which the
specification's limits give the ready inputs too) and drive the output registers' clock gates, the
valid flops and three enable flops of the spur link. AXI4-Lite ports have 10.3 ns outside on each side of a 25.64 ns cycle, which
leaves about 15 ns inside. Hold uses 50 ps of uncertainty at ss and ff.

The kit update adds 12% capacitance per unit length on met1 to met4 after closure. The frozen
design therefore keeps at least 0.3 ns of setup slack at ss on macro read paths and on every path
with more than 500 um of wire, so that the ECO can recover the rest by sizing.

The ECO legalizes only the cells that it swaps or adds, with every other cell locked, and stops if any
cell ends more than 15 um (Manhattan) from its frozen place. A row is 2.72 um high and a site 0.46 um
wide. The widest growth in the swap list is two sites (einvn_1 and einvp_1 to drive 2), and in this
layout one site (buf_1, clkbuf_1 and clkinv_1 to drive 2), so at 46% utilization a grown cell finds a
free site in its own row or a row or two away. A move of d lengthens each net on the cell by at most d.
Extracted wire at ss averages 0.226 fF/um (558 pF on 2,466 mm of routed wire in the release 1.0 ECO
layout), so a 15 um move adds at most 3.4 fF to a net. On the weakest driver in common use, o21ai_0 at
about 40 ps/fF at ss, that costs 0.14 ns, and the moved drive-2 buffer itself loses about 0.02 ns,
under a fifth of the ECO layout's 0.97 ns of setup slack at ss. 3.4 fF is 13% of the 26.6 fF limit of o21ai_0, and
hold can only gain, because the clock tree does not move. A larger move means that a cell has left its
neighbourhood. The placement density of 0.5 leaves that room: at 0.7 and 0.85 the ECO moved cells 15.1
and 28.3 um in the densest part of the filter (run record *Power recovery*).

Floorplan
---------

Utilization is the area of all placed instances, standard cells, taps and macros, over the core area,
which is also how the sign-off placement report counts it. The seven macros take 1.616 mm²
(3 x 683.10 x 416.54 um and 4 x 479.78 x 397.50 um). With about 0.47 mm² of standard cells and taps
after scan, clock tree and repair, 46% gives a core of about 4.5 mm², 3,000 um east-west by 1,500 um
north-south.

The outline is frozen from the areas measured on the netlist at RTL freeze, so that a repair setting,
a tool update or an ECO cannot move it. The table gives the derivation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells after the scan swap
     - 392,579 um²
     - synthesized netlist, scan flop areas
   * - Growth for clock tree and repair
     - x 1.10, 431,837 um²
     - first full pass
   * - Macros
     - 1,616,466 um²
     - seven SRAM outlines
   * - Taps
     - 1.64% of the rows
     - one 0.46 um tap every 28 um
   * - Core area at 46%
     - (1,616,466 x 0.9836 + 431,837) / (0.46 − 0.0164) = 4,557,700 um²
     -
   * - Core, 2:1 on the site and row grid
     - 3,019.44 x 1,512.32 um (6,564 sites, 556 rows)
     -
   * - Core origin, 10 um margin on the grid
     - (10.12, 10.88) um
     -
   * - Die
     - 3,039.68 x 1,534.08 um, 4,663,112 um²
     -

The block's setup holds the core and die as these numbers. The floorplan still computes the
utilization that the netlist would give in the frozen core and stops outside 45 to 46.5%, and the final
floorplan check holds the routed design to 45.5 to 46.5%. Release 1.0 measured 45.9% with fillers left
out. The clock gates of release 1.1 took the multiplexers out of about 600 flops, so the netlist plans
45.4% and the routed design measures 45.6%, in the same outline.

Data flows west to east along a band through the middle of the die, between a north row and a south
row of macros, so no stream crosses a macro. North-row macros are placed R0 and south-row macros MX,
so that port 0 faces the band.

.. list-table::
   :header-rows: 1

   * - Position
     - Macros
     - Neighbouring logic
   * - North-west and south-west corners
     - ``u_delay_ram0`` (north), ``u_delay_ram1`` (south)
     - input registers at the west pins, delay buffer control
   * - Centre, north row and south row
     - pair 0 north, pair 1 south
     - filter, LMS, correlator and FFT engine in the band, read-data registers in the channel beside
       the port-1 pins
   * - North-east
     - ``u_power_ram``
     - power pass and peak search
   * - South-east quadrant, no macros
     -
     - registers behind the AXI4-Lite pins, spur and residual output registers at the east pins

The filter, LMS and correlator sit in the centre of the band and not beside the delay macros,
because the thousands of nets between them and the FFT path would otherwise cross the edge of a west
region with too few tracks (run record *First full pass*).

Every macro has pins on all four sides, so every macro is inset 40 um from the core edges and the
macros are 60 um apart. The band between the rows is then about 590 um tall at the west end and
620 um in the centre. Signals route on met1 to met4, which the macros obstruct, so all crossings run
in the band and the channels. Pins are on met3 on the west and east edges and on met2 on the north and
south edges, grouped by interface in the order of the port table. The two clock pins are the
exception. They enter on met2 through the 60 um channel between the two north FFT memories, at
x = 1,518.7 and 1,521.0 um, above the middle of the core.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal straps, with met5 straps
across every macro joined to its met4 supply pins. The SoC feeds the block at the ends of its met5
straps on the west and east core edges, and the IR analysis is fed there. Each macro adds 6 mW. The
drop must stay within 3% per rail.

Clock tree
----------

Both trees start at the clock pins in the north channel. From there the longest way to a register is
about 1,000 um south to the band and 1,500 um along it to the east or west end, 2.5 mm in all, against
3.2 mm from the pins' first place at x = 850 um. At roughly 0.75 ns of repeated wire per millimetre at
ss the 0.7 mm saved is worth about 0.5 ns of insertion.

The tree builder clusters the sinks under leaf drivers up to the fanout limit of 24 and sizes every
cell by its load. It takes only clock buffers and inverters of drive 2 and up, and plain buffers and
inverters of drive 2 and up, because the drive-1 cells that it otherwise picks as balancing delays are
slow, load-sensitive and banned by the kit update. The trunk then comes out as clkinv_16, inv_16 and
buf_12 stages and the leaves as clkbuf_4, buf_6 and buf_8. Clock nets route on met3 and met4, and the
upper half of the tree's levels take the tree builder's default non-default rule (double spacing),
which also keeps the trunk's coupling low when the kit update raises met3 and met4 capacitance.

The SRAM clock pins are sinks of the ``core_clk`` tree beside the registers that read them, so that
each macro is clocked within about 0.1 ns of the register mean. ``reg_clk`` has a shallower tree of its
own, and clock buffers at its root delay it to the ``core_clk`` register mean at ss, so that paths
between the two domains see no skew for hold.

.. list-table:: Tree figures
   :header-rows: 1

   * - Figure
     - Expected
     - Frozen, sign-off
     - ECO, sign-off
   * - Insertion at ss, ``core_clk`` / ``reg_clk``
     - about 2.6 ns
     - 2.40 / 2.33 ns
     - 2.50 / 2.44 ns
   * - Insertion at ff
     - about 1.0 ns
     - 0.90 / 0.86 ns
     - 0.93 / 0.89 ns
   * - Skew
     - under 0.3 ns
     - 0.27 ns
     - 0.29 ns
   * - Port skew
     - under 0.2 ns
     - 0.17 ns
     - 0.16 ns
   * - Clock power on the workload
     - about 7 mW
     - 5.5 mW
     - 5.7 mW

Behind the clock gates the tree builder balances each gated branch against the free ones, and the gate's
own delay makes those branches the hardest to match, so the skew is set by gated leaves. The ECO keeps the
tree as built, and the 12% more capacitance on met3 and met4 slows the longer branches more than the
short ones, which adds about 0.02 ns of skew. The frozen tree therefore has to stay near 0.27 ns for the
ECO layout to stay under 0.3 ns.

The figures come from the record runs of release 1.1 in runs/signoff.csv (run record *Power
recovery*).

Scan and clock gating
---------------------

Every flop is a scan flop. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds
the ``reg_clk`` flops and chains 1 to 7 hold the ``core_clk`` flops, balanced in length. No chain
crosses a clock domain, and none ends on a synchronizer's first stage. Flops are swapped after the
floorplan and stitched by location after global placement. In ``shift``, ``scan_en`` drives the
clock gates' test enables, so every gated clock runs.

Clock gates are ``spx_clock_gate`` instances in the RTL, each a sky130_fd_sc_hd__sdlclkp_4 with
``scan_en`` as its test enable. There are three kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates
     - Enable
   * - Unit gates
     - correlator, LMS update and coefficients, FFT engine, power pass, peak search, regressor
     - the unit's busy or slot enable
   * - Bank gates
     - filter products (352 flops), each of the four filter bank words (74 flops), spur queue (304),
       spur link word (64), the three residual stages and the east register (32 each), each drop
       counter (16), each coefficient start value (32)
     - the bank's load condition, with the synchronous reset where the bank has one
   * - Port gates
     - port 0 of each 512-word SRAM, ports 0 and 1 of each 256-word SRAM
     - the port's select

A register behind a bank gate loads at every edge of its gated clock, so the gate's enable is its only
load condition. The SRAM's clock pins draw the same energy at every edge, selected or not, and the
workload selects a port in 12 to 29% of cycles, so each wrapper clocks a port only in the cycles that
select it. The macro keeps its select pin, so a port gate that stays open costs power and nothing else.

Synthesis also gates register banks with a load enable, with sky130_fd_sc_hd__sdlclkp_1. It gates the
SRAM read-data registers (21 gates) and leaves the banks above with their multiplexers, which is why
they have gates in the RTL. The remaining 57 enable flops on free-running clocks draw 0.28 mW on the
workload (run record *Power recovery*).

Every gate's enable is timed to the gate's clock pin, which the tree places ahead of the registers
behind the gate. The ready inputs of the east links reach the spur queue, spur link and east residual
gates with more than 2 ns of setup slack at ss.

Speed grade
-----------

A second grade of the block runs ``core_clk`` at 10.00 ns (100 MHz) at ss, 1.60 V, 100 C, and
``reg_clk`` at 20.00 ns, still divided by two from the core clock's source and timed as synchronous.
Scan shift stays at 50 ns. One sample every four core cycles is then 25 Msps, and everything counted
in core cycles is as in the 78 MHz grade: observation to residual in 6 cycles for every sample, an LMS
error in the coefficients in use after 2 cycles, 4,096 cycles per spectrum. The residual latency is
that of a delivered sample with ``res_tready`` high, as in the 78 MHz grade, and a residual that the
east link cannot take is dropped and counted (*Burford-SPX interface*). Every residual, spectrum
and report is bit-exact with the reference model, and the testbench runs unchanged on the RTL and on
both grades' netlists.

The fast grade is the sign-off variant ``fast`` of ``spx`` (``spx-fast``), built in ``build/spx-fast``
by ``make fast``. It is a fresh implementation from the same RTL on the updated kit. The banned cells
are kept out from synthesis on, and met1 to met4 carry the raised capacitance in placement, routing,
extraction and sign-off. It drops into the 78 MHz block's place in the SoC: the die (3,039.68 x
1,534.08 um), the pin shapes and the pin order are the frozen layout's, and so are the seven macro
places. Grid, routing layers, scan, the clock gates and the IR limit are as above.

**Budgets at 10 ns.** Uncertainty (0.38 ns setup, 50 ps hold), derates (5%, 10% on the typical-only
macros) and the port budgets stay as absolute values, because the neighbours' delays do not shrink
with this block's clock. A register stage keeps about 8.6 ns between launch and capture against about
11.4 ns at 78 MHz, which the 5% late derate turns into about 8.2 ns (10.8 ns) of underated cell and
wire delay. The setup of a scan flop at ss is about 0.35 ns, of which its scan multiplexer adds about
0.18 ns. Port budgets count from the mean clock arrival at the registers, so the insertion delay
cancels, but a port register clocked away from the mean loses its offset (port skew, 0.28 ns in the
fast layout), and the derate applies inside. The last column is the worst setup slack of each class at
ss in the fast grade's sign-off timing (run record *Speed grade*).

.. list-table:: Setup budgets at ss
   :header-rows: 1

   * - Path
     - Budget inside the block
     - Derivation
     - Worst slack
   * - Register to register, ``core_clk``
     - about 8.2 ns
     - 10.00 less 0.38 uncertainty, about 0.7 ns clock to Q and 0.35 ns scan flop setup, then the 5%
       derate
     - +0.55 ns
   * - West inputs to their registers
     - about 3.0 ns
     - 10.00 - 5.8 - 0.38 = 3.82 ns, less the flop's setup, the port skew and the derate
     - +1.10 ns
   * - East outputs from their registers
     - 3.22 ns
     - 10.00 - 6.4 - 0.38, for clock to Q, wire and the output buffer
     - +0.62 ns
   * - Ready inputs to flops
     - about 2.9 ns
     - 10.00 - 6.4 - 0.38 = 3.22 ns, less the flop's setup
     - +0.63 ns
   * - Ready inputs to their clock gates
     - about 2 ns
     - 3.22 ns less the gate's setup (0.33 ns for sdlclkp_4) and its earlier clock (0.9 ns ahead of
       the register mean in the fast layout)
     - +0.53 ns
   * - Other clock gate enables
     - about 7.0 ns
     - a register stage less the gate's lead (0.7 to 0.9 ns) and its setup (0.3 to 0.5 ns)
     - +1.53 ns
   * - Macro read data to its register
     - about 3.3 ns
     - read data 0.45 ns after the falling edge at 5.0 ns (with the 10% derate), 0.38 uncertainty and
       0.42 ns setup, less about 0.1 ns of macro clock offset (0.13 ns at most in the fast layout)
       and the derate
     - +2.11 ns
   * - Registers to macro inputs
     - a register stage less the macro's setup and clock offset
     - as the first row
     - +1.89 ns
   * - AXI4-Lite inputs to ``reg_clk`` registers
     - about 8.7 ns
     - 20.00 - 10.3 - 0.38 = 9.32 ns, less the flop's setup (0.67 ns with the reset flop's D input)
     - +1.46 ns
   * - AXI4-Lite outputs and ``irq``
     - 9.32 ns
     - 20.00 - 10.3 - 0.38
     - +6.1 ns
   * - Between ``core_clk`` and ``reg_clk``
     - a register stage less about 0.35 ns
     - every ``reg_clk`` edge coincides with a core edge, so each crossing is a 10 ns path, but the
       two trees share no path, so the derate on both insertions (about 0.25 ns) and their offset
       stay in
     - +0.51 ns
   * - Reset recovery
     - one core cycle
     - from the synchronizer's last stage to every flop it resets
     - +1.81 ns

A path that ends at a clock gate's enable has about 1 ns less than a register stage, because the gate
is clocked ahead of the registers behind it and needs its own setup, so those endpoints are budgeted
and reported apart. Hold keeps 50 ps of uncertainty at every corner. Paths between the two clocks
have no common clock path, so at ff a hold check between them also carries the derate on both
insertions (about 0.09 ns) and the arrivals' offset (0.04 ns in release 1.1). The two clock pins must
rise together: an offset at the pins takes from those paths' setup or hold. In the fast layout the
worst setup slack between the clocks is 0.51 ns and the worst hold slack of the whole block is
0.10 ns, so the SoC keeps the two pins within 0.1 ns of each other.

**Canceller loop.** The loop has eight register stages in eight cycles and none can be split: the
error of sample n acts on y(n + 2), and the testbench checks every residual at t + 6, so a stage held
for a cycle would make the latency 7. Each stage must meet the register stage's budget by its
structure. In the fast grade they do so as released, with the synthesis target at 10 ns.

.. list-table:: Loop stages at 10 ns
   :header-rows: 1

   * - Edge
     - Registers
     - Placed (ideal clocks)
     - Sign-off
   * - t + 1
     - residual e(n), ``u_fir.res_data``
     - +0.47 ns
     - +0.90 ns
   * - t + 2
     - LMS step, ``u_lms.step_re`` and ``step_im``
     - +0.20 ns
     - +0.75 ns
   * - t + 3
     - coefficients, ``u_lms.coef_re`` and ``coef_im``
     - +0.47 ns
     - +0.65 ns
   * - t + 3
     - regressor shift, ``u_fir.sample``
     - +3.68 ns
     - +2.71 ns
   * - t + 4 to t + 7
     - products, ``u_fir.product``
     - -0.03 ns
     - +0.68 ns
   * - t + 5 to t + 8
     - bank sums, ``u_fir.bank_sum`` and ``bank_carry``
     - +0.33 ns
     - +0.62 ns

The products' worst path starts at the control unit's slot phase and runs through the operand and
sign selects into the 16 x 16 multiply. Placement times it with ideal clocks and before the repair
that follows the tree. After the tree and that repair the flow read +0.49 ns over all paths, and the
sign-off, whose extraction reads about 0.2 ns better than the flow's, +0.68 ns on this stage. How much
of the gain came from the tree and how much from the repair was not separated. If a later change
pushes the stage out, the plan is a registered copy of the slot phase beside each multiplier, then
recoded multipliers and carry-save products, never another stage.

**Changes by unit.** No unit needed a new structure. With the synthesis target at 10 ns, synthesis
builds faster adders and multipliers (logic cells 35,408 to 42,631, +20%), and every class meets at
sign-off with at least 0.51 ns. The stages outside the loop keep their schedules: the power pass still
reads a bin at stage 3 and writes it at stage 8 on port 0, with bins two cycles apart, so a stage
added there must come in pairs or move its reads to port 1. The FFT butterfly and the register reads
keep theirs too. The three port paths of the review (*Burford-SPX design review*, S2 to S4) are met as
built: the AXI4-Lite read address to ``s_axil_rdata`` with 1.46 ns, the ready inputs to their clock
gates with 0.67 ns (``res_tready``) and 0.53 ns (``spur_ready``), and the delay buffer's port gates
with 1.53 ns, so the word address is not
registered at the handshake, the ready gates are not moved to the pins, and the delay buffer shares
the acceptance logic as in the 78 MHz grade. ``spur_ready`` still reaches three enable flops of the
spur link (``pending``, ``next_rank`` and ``report_busy``), with 0.63 ns or more.

**Floorplan and clock tree.** Nothing moves: outline, pin shapes and order, macro places and the clock
pins in the north channel are those of the 78 MHz grade, and no timing report asks for a macro to move.
The outline is the 78 MHz block's and stays, so the fast floorplan check holds the utilisation that
the power and area recovery reached (below) rather than the 46% at which the outline was sized.

**Power and area recovery.** Release 1.2's fast layout drew 100.29 mW on the workload and filled 46.91%
of the core, with 3.02 ns of insertion, 0.41 ns of skew and 0.28 ns of port skew. Its causes and their
fixes are recorded in run record *Fast grade power and area recovery*; the fast grade's flow now
differs from the 78 MHz grade's in these settings (``flow/spx/fast.tcl``):

- Scan enable is timed in the flow with an input delay of 0 against the core clock, not the stream
  budget of 5.8 ns. Sign-off holds it constant in both modes, and its real budget is the shift
  mode's 10 ns in a 50 ns cycle; at 5.8 ns repair built 1,950 buffers on it and the tree builder
  pushed the clock gates, whose test enables it reaches, deeper into the tree.
- Setup repair keeps 0.15 ns in hand, not the 78 MHz grade's 0.30 ns reserve for the kit update,
  and changes the cells of failing paths alone, with a full repair only where a path stays more than
  0.05 ns short.
- Cells are placed at a density of 0.60 (0.50 at 78 MHz), which shortens the placed wire by 7.7%.
- Port buffers are locked once legal, and output buffers more than 25 um from their pins are moved to
  them, so that repair's cell moves keep every port net within 50 um.
- The clock tree is built without the drive-2 inverters and buffers, whose delay grew most from the
  builder's estimate to the global routes; the register tree is delayed up to the core tree and never
  past it; and each leaf net whose registers arrive more than 0.15 ns before the core tree's mean on
  global routes gets one buffer (``clkbuf_8``, or ``clkbuf_16`` above 12 registers).

With these, the fast layout draws 94.39 mW and fills 46.04% of the core, with 2.59 ns of insertion at
ss, 0.39 ns of skew and 0.10 ns of port skew (record run of 0918d8b). The 46% utilisation is not
reached by a layout that also meets the clock targets: the product stage's setup repair on global
routes takes about 2.5k um2 with this tree. The plan's remedy for the product stage, registered copies
of the slot phase beside each multiplier, maps the multipliers 3% smaller (1,145 fewer cells), but
each placement of it gave a tree 0.13 to 0.27 ns later, over the insertion target, so the RTL is
unchanged.

**Power and IR.** The macros draw about 7.7 mW each at 100 MHz against the 6 mW that the sign-off's
IR analysis adds for each. The cells' currents in the fast grade's sign-off are already those of the
workload at 100 MHz. Static drop is linear in the currents and every transfer resistance of the grid
is positive, so raising the macro currents by 7.7 / 6 = 1.28 raises the drop by at most that factor,
and 1.28 times the sign-off figure bounds it. The fast grade's record run of 0918d8b reads
0.39%, so the drop at 7.7 mW per macro stays under 0.51%, against the limit of 3%.

Compact derivative
------------------

The compact derivative is the 78 MHz block in an outline about a quarter smaller, for SoC floorplans
that cannot give the block 4.66 mm². It is the level ``spx_compact`` (top module ``spx``), built in
``build/spx-compact`` by ``make compact`` from the same RTL as the 78 MHz grade (``TAPS`` = 11), with the same
pins and the same behaviour at the pins, cycle for cycle. Like the fast grade, it is a fresh
implementation on the updated kit: the banned cells are kept out from synthesis on, and met1 to met4
carry the raised capacitance in every step. Clocks, modes, uncertainty, derates and port budgets are
the 78 MHz grade's.

The hand-off sheet's 46% sized the released outline so as to leave routing room. The derivative
trades that room for area, so its outline is its own specification: a die area of 3.45 to 3.50 mm²,
2:1 with the long side east-west, fixed at the first floorplan because every pin position follows it.
The released layouts keep 46%.

**Outline.** The macro plan is the frozen layout's: delay RAMs at the west ends of both rows, FFT pair 0
north and pair 1 south in the centre, the power RAM north-east, and the south-east quadrant free for
the AXI4-Lite, spur and residual logic, with the same 40 um inset and 60 um gap inside each pair. The
north row sets the width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - North row macros
     - 683.10 + 2 x 479.78 + 683.10 = 2,325.76 um
     - SRAM outlines
   * - Insets and pair gap
     - 2 x 40 + 60 = 140 um
     - as frozen
   * - Two channels of about 77 um beside the FFT pair
     - core of about 2,620 um
     -
   * - Core on the site and row grid
     - 2,620.16 x 1,297.44 um (5,696 sites, 477 rows), 3,399,541 um²
     - 2:1 die with the frozen margins
   * - Core origin
     - (10.12, 10.88) um
     - as frozen
   * - Die
     - 2,640.40 x 1,319.20 um (2.002:1), 3,483,216 um²
     - inside 3.45 to 3.50 mm²
   * - Channels after snapping to sites
     - 76.82 um on both sides of pair 0, and west of pair 1
     - floorplan log
   * - Bands between the rows, after snapping the SRAM edges
     - 374.4 um beside the 2 kbyte macros, 412.5 um between the pairs
     - floorplan log
   * - South-east quadrant
     - about 800 x 850 um
     -

**Utilisation.** Synthesis on the updated kit builds 388,007 um² of cells after the scan swap. With the
1.10 growth for tree and repair, the macros and taps on 1.6% of the rows, the netlist plans

   (1,616,466 x 0.984 + 426,808) / 3,399,541 + 0.016 = 60.97%.

The floorplan stops outside 55 to 66% (it only guards against a netlist that no longer fits). The
floorplan check holds the placed layout to 56 to 64% and the routed layout to 58 to 64%, and the die to
2:1 within 1%, long side east-west (``make compact-check-floorplan``, with a failing case on a die three
times as wide as tall). On met1 to met4 a routed 68% has routed clean on this kit, so the band leaves
4 points of room above the planned figure.

**Pins.** Every interface stays on the frozen layout's edge, in its order, on the same layer with the
same shapes. The floorplan places them by the frozen rules in the new outline: west and east pins
centred on the band, north pins in the widest free stretch of the north edge that no macro faces (the
north-west channel; of two equal channels the western is taken, as in the frozen layout), south pins
centred on the south-east quadrant, and both clock pins in the 60 um channel of FFT pair 0. The
sign-off's ``frozen`` table holds the pin order against the frozen layout, and ``make compact-pins-check``
compares names, edges, layers, shapes and order, with a planted layer change that it must catch.

**Channels.** The 77 um channels between the row macros are too narrow to hold logic and also carry the
routes from the north pins and into the FFT memories' side pins, so soft blockages cover them, as they
cover the inside of each pair. The band then holds the filter, LMS, correlator and FFT engine, and the
south-east quadrant the register interface, spur link and residual link.

**Settings.** Port buffers are held beside their pins, so that every port net stays within 50 um. Cells
are placed at a density of 0.70, which brings the filter's product stage to positive slack after
placement and saves about 1.1 mW of wire switching against 0.60. The tree settings are the fast grade's (no drive-2 cells in the tree, the register tree never later than
the core tree, early leaves delayed). After the tree, the two trunk levels below the root are moved into
their loads' bounding boxes and the root is sized for the earliest mean arrival, because the builder
can place the first branch far from the clock pins and send half the trunk back past them. On global
routes, a clock gate that drives its registers directly and whose registers arrive more than 0.12 ns
from the mean is moved to another net of the tree ahead of every gate. On the routed layout, a clock
ECO stage gives each second-level trunk branch longer than 400 um a driver of its own beside the
level-1 cell, sizes the trunk below it for the lowest mean within the spread, and trims the register
tree's last delay buffer so that the register tree stays no later than the core tree. Setup repair changes failing
paths alone and keeps a smaller reserve than the 78 MHz grade's 0.30 ns, which was for the kit update
that this layout already carries. The run records *Compact derivative* and *Compact clock tree* give
each decided run and the final figures.

**Power and IR.** The power goal is 82.0 mW on the sign-off workload, against 81.14 mW on the ECO layout.
The grid is the released one, with met5 straps fed at both ends on the west and east core edges; the
feed points come from the layout (``make compact-power-sources``). The same currents flow through 47 and
48 straps per rail instead of 55 and 56, so the drop is a little higher than on the released layouts
(0.33% against 0.31% on the ECO layout), far inside the 3% limit.
