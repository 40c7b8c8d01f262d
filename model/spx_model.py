# Burford-SPX reference model

from collections import deque

import numpy as np

try:
    from .twiddle import twiddle_table
except ImportError:
    from twiddle import twiddle_table

# Register file offsets
ID = 0x000
CTRL = 0x004
LMS_MU = 0x008
DELAY_VALUE = 0x00C
CORR_LAG_START = 0x010
CORR_LAG_COUNT = 0x014
CORR_LENGTH = 0x018
ACC_FRAMES = 0x01C
THRESHOLD = 0x020
IRQ_ENABLE = 0x024
TAPS_REG = 0x028
COEF_START = 0x040

# Core-side offsets
CMD = 0x100
STATUS = 0x104
DELAY = 0x108
FILL = 0x10C
CORR_LAG = 0x110
CORR_PEAK = 0x114
ACC_STATUS = 0x118
IRQ_STATUS = 0x120
REF_DROP_COUNT = 0x124
OBS_DROP_COUNT = 0x128
RES_DROP_COUNT = 0x12C
REPORT_DROP_COUNT = 0x130
COEF = 0x140

MAX_TAPS = 12
ID_VALUE = 0x53505801

# Field bits
CTRL_RUN = 1 << 0
CTRL_LMS_EN = 1 << 1
CTRL_FFT_EN = 1 << 2

CMD_CORR_START = 1 << 0
CMD_LOAD_DELAY = 1 << 1
CMD_CLEAR_COUNTERS = 1 << 2

STATUS_CORR_BUSY = 1 << 0
STATUS_CORR_CLAMPED = 1 << 1
STATUS_LMS_ACTIVE = 1 << 2
STATUS_FFT_BUSY = 1 << 3
STATUS_REPORT_BUSY = 1 << 4

IRQ_CORR_DONE = 1 << 0
IRQ_REF_DROP = 1 << 1
IRQ_OBS_DROP = 1 << 2
IRQ_RES_DROP = 1 << 3
IRQ_REPORT_DROP = 1 << 4
IRQ_REPORT = 1 << 5

# Bits and registers that depend on port timing, which the model leaves at zero.
# A testbench masks them when it compares reads with the model.
STATUS_TIMING_BITS = STATUS_FFT_BUSY | STATUS_REPORT_BUSY
IRQ_TIMING_BITS = IRQ_RES_DROP | IRQ_REPORT_DROP | IRQ_REPORT
TIMING_REGISTERS = (RES_DROP_COUNT, REPORT_DROP_COUNT)

# Writable fields and reset values
REGISTER_FIELDS = {
    CTRL: (0x7, 0),
    LMS_MU: (0x1F, 12),
    DELAY_VALUE: (0x3FF, 2),
    CORR_LAG_START: (0x3FF, 0),
    CORR_LAG_COUNT: (0x3FF, 63),
    CORR_LENGTH: (0xFFFF, 255),
    ACC_FRAMES: (0xFF, 0),
    THRESHOLD: (0x1FFFFF, 0),
    IRQ_ENABLE: (0x3F, 0),
}

BUFFER_SIZE = 1024
FRAME = 512
STAGES = 9
ACC_MAX = (1 << 32) - 1
TOP_BINS = 8
COUNTER_MAX = 0xFFFF


# Fixed-point helpers

def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def sgn(value):
    return 1 if value >= 0 else -1


def pack_complex(re, im):
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def bitrev9(index):
    return int(format(index, "09b")[::-1], 2)


BITREV = np.array([bitrev9(i) for i in range(FRAME)], dtype=np.int64)
_TABLE = np.array(twiddle_table(), dtype=np.int64)
TWIDDLE_RE = _TABLE[:, 0]
TWIDDLE_IM = _TABLE[:, 1]


# Spectrum arithmetic

def stage_shift(re, im):
    magnitude = max(int(np.max(np.where(re >= 0, re, -re - 1))),
                    int(np.max(np.where(im >= 0, im, -im - 1))))
    if magnitude < 1 << 13:
        return 0
    if magnitude < 1 << 14:
        return 1
    return 2


def block_fft(frame_re, frame_im):
    """Transform 512 residuals given in sample order and return (re, im, exponent) in bin order."""
    re = np.zeros(FRAME, dtype=np.int64)
    im = np.zeros(FRAME, dtype=np.int64)
    re[BITREV] = np.asarray(frame_re, dtype=np.int64)
    im[BITREV] = np.asarray(frame_im, dtype=np.int64)
    index = np.arange(FRAME)
    exponent = 0
    for stage in range(STAGES):
        shift = stage_shift(re, im)
        exponent += shift
        half = 1 << stage
        top = index[(index & half) == 0]
        bottom = top + half
        k = (top % half) << (8 - stage)
        a_re, a_im = re[top] >> shift, im[top] >> shift
        b_re, b_im = re[bottom] >> shift, im[bottom] >> shift
        t_re = (b_re * TWIDDLE_RE[k] - b_im * TWIDDLE_IM[k] + (1 << 13)) >> 14
        t_im = (b_re * TWIDDLE_IM[k] + b_im * TWIDDLE_RE[k] + (1 << 13)) >> 14
        re[top], im[top] = a_re + t_re, a_im + t_im
        re[bottom], im[bottom] = a_re - t_re, a_im - t_im
        # Stop on overflow because the scaling rule must keep every result in 16 bits
        for part in (re, im):
            assert int(part.min()) >= -32768 and int(part.max()) <= 32767, \
                f"butterfly overflow in stage {stage}"
    return re, im, exponent


def bin_power(re, im):
    return (re * re + im * im) >> 8


def accumulate(acc, acc_exponent, power, exponent):
    """Add the power of one frame to the period sums and return the new (acc, E)."""
    if acc is None:
        return power.copy(), exponent
    common = max(exponent, acc_exponent)
    total = _shift_down(acc, 2 * (common - acc_exponent)) + _shift_down(power, 2 * (common - exponent))
    return np.minimum(total, ACC_MAX), common


def _shift_down(values, shift):
    if shift >= 32:
        return np.zeros_like(values)
    return values >> shift


def align_threshold(mant, exp, acc_exponent):
    if acc_exponent >= exp:
        shift = 2 * (acc_exponent - exp)
        return 0 if shift >= 32 else mant >> shift
    return min(mant << 2 * (exp - acc_exponent), ACC_MAX)


def top_bins(values, limit):
    """Return up to eight (bin, value) above limit, largest first, ties to the lower bin."""
    passing = [(int(v), b) for b, v in enumerate(values) if int(v) > limit]
    passing.sort(key=lambda item: (-item[0], item[1]))
    return [(b, v) for v, b in passing[:TOP_BINS]]


def pack_record(power, bin_index, rank, last, count, exponent, seq):
    return ((power & 0xFFFFFFFF)
            | (bin_index & 0x1FF) << 32
            | (rank & 0x7) << 41
            | (1 if last else 0) << 44
            | (count & 0xF) << 45
            | (exponent & 0x1F) << 49
            | (seq & 0xFF) << 54)


def unpack_record(word):
    return {
        "power": word & 0xFFFFFFFF,
        "bin": (word >> 32) & 0x1FF,
        "rank": (word >> 41) & 0x7,
        "last": (word >> 44) & 1,
        "count": (word >> 45) & 0xF,
        "exp": (word >> 49) & 0x1F,
        "seq": (word >> 54) & 0xFF,
        "zero": word >> 62,
    }


def build_report(values, acc_exponent, threshold, seq):
    mant = threshold & 0xFFFF
    exp = (threshold >> 16) & 0x1F
    found = top_bins(values, align_threshold(mant, exp, acc_exponent))
    if not found:
        return [pack_record(0, 0, 0, True, 0, acc_exponent, seq)]
    return [pack_record(v, b, rank, rank == len(found) - 1, len(found), acc_exponent, seq)
            for rank, (b, v) in enumerate(found)]


def clamp_delay(value, taps):
    return max(2, min(BUFFER_SIZE - 1 - taps, value))


class Sweep:
    def __init__(self, first_lag, lag_count, length):
        self.lag = first_lag
        self.last_lag = min(first_lag + lag_count, BUFFER_SIZE - 1)
        self.length = length
        self.running = False
        self.samples = 0
        self.sum_re = 0
        self.sum_im = 0
        self.best_lag = None
        self.best_peak = 0
        self.apply_slot = None
        self.result = None


class SpxModel:
    def __init__(self, taps=8):
        if not 6 <= taps <= MAX_TAPS:
            raise ValueError(f"taps must lie in 6..{MAX_TAPS}, got {taps}")
        self.taps = taps
        self.residuals = []
        self.reports = []
        self.frame_exponents = []
        # Fill the buffer with a marker because its words are unknown after power-up
        self.buffer = [(-0x5556, 0x5555)] * BUFFER_SIZE
        self.reg_reset()
        self.core_reset()

    # Resets

    def reg_reset(self):
        self.registers = {offset: reset for offset, (_, reset) in REGISTER_FIELDS.items()}
        self.coef_start = [0] * self.taps
        self._stop_spectrum()

    def core_reset(self):
        self.edge = 0
        self.last_accept = {"ref": None, "obs": None}
        self.written = 0
        self.slot = 0
        self.delay = 2
        self.coef = [(0, 0)] * self.taps
        self.regressor = [(0, 0)] * (self.taps + 1)
        self.ahead = deque([(0, 0), (0, 0)])
        self.lms_active = False
        self.pending_delay = None
        self.sweep = None
        self.corr_lag = 0
        self.corr_peak = 0
        self.corr_clamped = False
        self.irq_status = 0
        self.drops = {"ref": 0, "obs": 0}
        self.seq = 0
        self._stop_spectrum()

    def _stop_spectrum(self):
        self.fft_running = False
        self.fft_sample = 0
        self.frame_re = np.zeros(FRAME, dtype=np.int64)
        self.frame_im = np.zeros(FRAME, dtype=np.int64)
        self.acc = None
        self.acc_exponent = 0
        self.period_frames = 0
        self.period_done = 0

    # Outputs

    @property
    def counters(self):
        return {"ref_drop": self.drops["ref"], "obs_drop": self.drops["obs"]}

    @property
    def irq(self):
        return bool(self.irq_status & self.registers[IRQ_ENABLE])

    @property
    def fill(self):
        return min(self.written, BUFFER_SIZE)

    def coefficients(self):
        return [(re >> 16, im >> 16) for re, im in self.coef]

    # Registers

    def write_reg(self, offset, value, wstrb=0xF):
        offset &= 0xFFC
        lanes = sum(0xFF << 8 * byte for byte in range(4) if wstrb >> byte & 1)
        if offset in REGISTER_FIELDS:
            mask = REGISTER_FIELDS[offset][0]
            old = self.registers[offset]
            self.registers[offset] = ((old & ~lanes) | (value & lanes)) & mask
            if offset == CTRL and old & CTRL_FFT_EN and not self.registers[CTRL] & CTRL_FFT_EN:
                self._stop_spectrum()
        elif COEF_START <= offset < COEF_START + 4 * MAX_TAPS:
            k = (offset - COEF_START) // 4
            if k < self.taps:
                self.coef_start[k] = ((self.coef_start[k] & ~lanes) | (value & lanes)) & 0xFFFFFFFF
        elif offset == CMD:
            self._command(value & lanes)
        elif offset == IRQ_STATUS:
            self.irq_status &= ~(value & lanes)

    def read_reg(self, offset):
        offset &= 0xFFC
        if offset == ID:
            return ID_VALUE
        if offset in REGISTER_FIELDS:
            return self.registers[offset]
        if offset == TAPS_REG:
            return self.taps
        if COEF_START <= offset < COEF_START + 4 * MAX_TAPS:
            k = (offset - COEF_START) // 4
            return self.coef_start[k] if k < self.taps else 0
        if COEF <= offset < COEF + 4 * MAX_TAPS:
            k = (offset - COEF) // 4
            return pack_complex(*self.coefficients()[k]) if k < self.taps else 0
        core = {
            STATUS: ((STATUS_CORR_BUSY if self.sweep else 0)
                     | (STATUS_CORR_CLAMPED if self.corr_clamped else 0)
                     | (STATUS_LMS_ACTIVE if self.lms_active else 0)),
            DELAY: self.delay,
            FILL: self.fill,
            CORR_LAG: self.corr_lag,
            CORR_PEAK: self.corr_peak,
            ACC_STATUS: self._period_exponent() | (self.seq & 0xFF) << 8,
            IRQ_STATUS: self.irq_status,
            REF_DROP_COUNT: self.drops["ref"],
            OBS_DROP_COUNT: self.drops["obs"],
        }
        return core.get(offset, 0)

    def _command(self, bits):
        if bits & CMD_CORR_START and self.sweep is None:
            self.sweep = self._arm_sweep()
        if bits & CMD_LOAD_DELAY:
            self.pending_delay = self._delay_command_value()
        if bits & CMD_CLEAR_COUNTERS:
            self.drops = {"ref": 0, "obs": 0}

    # Readings of open points, one method each

    def _arm_sweep(self):
        """Take the correlator settings when CORR_START is accepted."""
        return Sweep(self.registers[CORR_LAG_START], self.registers[CORR_LAG_COUNT],
                     self.registers[CORR_LENGTH])

    def _delay_command_value(self):
        """Take DELAY_VALUE when LOAD_DELAY is issued, not at the slot that applies it."""
        return clamp_delay(self.registers[DELAY_VALUE], self.taps)

    def _start_values(self):
        """Read COEF_START at the slot where the new delay applies."""
        return [(signed(word, 16) << 16, signed(word >> 16, 16) << 16) for word in self.coef_start]

    def _replaces_best(self, sweep, peak):
        """The first lag of a sweep always sets the best, later ones only when strictly larger."""
        return sweep.best_lag is None or peak > sweep.best_peak

    def _publish_sweep(self, result):
        """Update CORR_LAG, CORR_PEAK and CORR_CLAMPED at the slot that applies the result."""
        self.corr_lag, self.corr_peak, self.corr_clamped = result[1:]
        self.irq_status |= IRQ_CORR_DONE

    def _period_length(self):
        """Take ACC_FRAMES when the first frame of a period is accumulated."""
        return self.registers[ACC_FRAMES] + 1

    def _report_threshold(self):
        """Read THRESHOLD when the last frame of a period is accumulated."""
        return self.registers[THRESHOLD]

    def _period_exponent(self):
        """ACC_STATUS shows E while a period is in progress, zero between periods."""
        return self.acc_exponent if self.acc is not None else 0

    # Input streams

    def cycle(self, ref_valid, ref_i, ref_q, obs_valid, obs_i, obs_q):
        """Apply one core clock edge and return the residual of an accepted observation, if any."""
        self.edge += 1
        run = bool(self.registers[CTRL] & CTRL_RUN)
        take_ref = run and ref_valid and self._accept("ref", IRQ_REF_DROP)
        take_obs = run and obs_valid and self._accept("obs", IRQ_OBS_DROP)
        residual = None
        # Serve the observation first because a same-edge reference belongs to the next one
        if take_obs:
            residual = self._slot(signed(obs_i, 12), signed(obs_q, 12))
        if take_ref:
            self.buffer[self.written % BUFFER_SIZE] = (signed(ref_i, 16), signed(ref_q, 16))
            self.written += 1
        return residual

    def _accept(self, stream, cause):
        last = self.last_accept[stream]
        if last is not None and self.edge - last < 4:
            self.drops[stream] = min(self.drops[stream] + 1, COUNTER_MAX)
            self.irq_status |= cause
            return False
        self.last_accept[stream] = self.edge
        return True

    def _read(self, position):
        if 0 <= position < self.written:
            assert position >= self.written - BUFFER_SIZE, "read of an overwritten position"
            return self.buffer[position % BUFFER_SIZE]
        return (0, 0)

    # Sample slot

    def _slot(self, obs_re, obs_im):
        slot = self.slot
        self.slot += 1
        fill = self.fill

        # Form the residual
        y_re, y_im = self.ahead.popleft()
        residual = (sat16(obs_re * 16 - y_re), sat16(obs_im * 16 - y_im))
        self.residuals.append(residual)

        # Pick the delay change of this slot, software first
        new_delay = None
        sweep = self.sweep
        if sweep is not None and sweep.apply_slot == slot:
            new_delay = sweep.result[0]
            self._publish_sweep(sweep.result)
            self.sweep = None
        elif sweep is not None:
            self._correlate(sweep, slot, fill, obs_re, obs_im)
        if self.pending_delay is not None:
            new_delay = self.pending_delay
            self.pending_delay = None
        if new_delay is not None:
            self.delay = new_delay

        # Read the regressor input
        incoming = self._read(self.written + 1 - self.delay)

        # Load the coefficients
        if new_delay is not None:
            self.coef = self._start_values()
            self.lms_active = False
        elif self.registers[CTRL] & CTRL_LMS_EN and fill >= self.delay + self.taps + 1:
            self._adapt(residual)
            self.lms_active = True
        else:
            self.lms_active = False

        # Shift and compute y(n + 2)
        self.regressor = [incoming] + self.regressor[:-1]
        self.ahead.append(self._filter())

        self._collect(residual)
        return residual

    def _adapt(self, residual):
        mu = self.registers[LMS_MU]
        s_re, s_im = sgn(residual[0]), sgn(residual[1])
        updated = []
        for (c_re, c_im), (x_re, x_im) in zip(self.coef, self.regressor[1:]):
            d_re = s_re * x_re + s_im * x_im
            d_im = s_im * x_re - s_re * x_im
            updated.append((sat32(c_re + ((d_re << 15) >> mu)), sat32(c_im + ((d_im << 15) >> mu))))
        self.coef = updated

    def _filter(self):
        sum_re = sum_im = 0
        for (h_re, h_im), (x_re, x_im) in zip(self.coefficients(), self.regressor):
            sum_re += h_re * x_re - h_im * x_im
            sum_im += h_re * x_im + h_im * x_re
        return ((sum_re + (1 << 13)) >> 14, (sum_im + (1 << 13)) >> 14)

    # Correlator

    def _correlate(self, sweep, slot, fill, obs_re, obs_im):
        if sweep.result is not None:
            return
        if not sweep.running:
            if fill < sweep.last_lag + 1:
                return
            sweep.running = True
        x_re, x_im = self._read(self.written - 1 - sweep.lag)
        o_re, o_im = sgn(obs_re), sgn(obs_im)
        r_re, r_im = sgn(x_re), sgn(x_im)
        sweep.sum_re += o_re * r_re + o_im * r_im
        sweep.sum_im += o_im * r_re - o_re * r_im
        sweep.samples += 1
        if sweep.samples < sweep.length + 1:
            return

        # Close the lag
        peak = abs(sweep.sum_re) + abs(sweep.sum_im)
        if self._replaces_best(sweep, peak):
            sweep.best_lag, sweep.best_peak = sweep.lag, peak
        if sweep.lag < sweep.last_lag:
            sweep.lag += 1
            sweep.samples = sweep.sum_re = sweep.sum_im = 0
            return

        # Finish the sweep
        wanted = sweep.best_lag - self.taps // 2
        delay = clamp_delay(wanted, self.taps)
        sweep.running = False
        sweep.result = (delay, sweep.best_lag, sweep.best_peak, delay != wanted)
        sweep.apply_slot = slot + 2

    # Spectrum path

    def _collect(self, residual):
        if not self.registers[CTRL] & CTRL_FFT_EN:
            return
        if not self.fft_running:
            self.fft_running = True
            self.fft_sample = 0
        frame, index = divmod(self.fft_sample, FRAME)
        self.fft_sample = (self.fft_sample + 1) % (2 * FRAME)
        if frame:
            return
        self.frame_re[index], self.frame_im[index] = residual
        if index == FRAME - 1:
            self._process_frame()

    def _process_frame(self):
        """Transform, accumulate and report at the last sample of a collected frame.

        The block finishes this up to 4,096 cycles later, so a scenario that clears FFT_EN in that
        window can lose a report that the model has already counted.
        """
        re, im, exponent = block_fft(self.frame_re, self.frame_im)
        self.frame_exponents.append(exponent)
        power = bin_power(re, im)
        if self.acc is None:
            self.period_frames = self._period_length()
            self.period_done = 0
        self.acc, self.acc_exponent = accumulate(self.acc, self.acc_exponent, power, exponent)
        self.period_done += 1
        if self.period_done < self.period_frames:
            return

        # Close the period with a report
        self.reports.append(build_report(self.acc, self.acc_exponent, self._report_threshold(), self.seq))
        self.seq = (self.seq + 1) % 256
        self.irq_status |= IRQ_REPORT
        self.acc = None
        self.acc_exponent = 0
