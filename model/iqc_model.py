# ============================================================================
# iqc_model.py : bit-exact reference model of iqcal
# ============================================================================
import cmath
import math
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_taps(package=ROOT / "rtl" / "iqc_pkg.sv"):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(package).read_text())
    if match is None:
        raise ValueError(f"no TAPS in {package}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
TAPS           = read_taps()
REF_TAP        = 2
ONE            = 1 << 10
PHASE_MOD      = 1 << 24
CAP_SAMPLES    = 2048
MAX_POINTS     = 32
COMP_LATENCY   = 8

ERR_NONE       = 0
ERR_POINTS     = 1
ERR_ABORT      = 2
ERR_BIST       = 3
ERR_REF_ZERO   = 4
ERR_DIV_OVF    = 5
ERR_PIVOT      = 6

NORM_V_BASE    = 136
NORM_E_BASE    = 152


class CalError(Exception):
    def __init__(self, code, where):
        super().__init__(f"error {code} at {where}")
        self.code = code
        self.where = where


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def rhu(x, k):
    return (x + (1 << (k - 1))) >> k


def nar(x):
    return sat(x >> 4, 24)


def div(a, b):
    """Restoring divider: returns (quotient, fault) with fault 'zero' or 'overflow'."""
    if b == 0:
        return 0, "zero"
    magnitude = abs(a) // abs(b)
    if magnitude >= 1 << 31:
        return 0, "overflow"
    negative = (a < 0) != (b < 0)
    return (-magnitude if negative else magnitude), None


def to_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# ----------------------------------------------------------------------------
# Sine table
# ----------------------------------------------------------------------------
# The entries stay at least 0.0016 from a rounding boundary, so double
# precision gives them exactly.
SINE_TABLE = [math.floor(1023 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5) for i in range(256)]


def sine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 0xFF
    if quadrant & 1:
        index = 255 - index
    value = SINE_TABLE[index]
    return -value if quadrant & 2 else value


def cosine(phase):
    return sine((phase + (1 << 22)) % PHASE_MOD)


# ----------------------------------------------------------------------------
# Compensator
# ----------------------------------------------------------------------------
def identity_taps(taps=TAPS):
    qq = [0] * taps
    qq[REF_TAP] = ONE
    return qq, [0] * taps


def rounded_sum(window_i, window_q, hqq, hqi):
    """Q result before saturation, for a window whose entry m is the input at delay m."""
    total = sum(h * q for h, q in zip(hqq, window_q)) + sum(h * i for h, i in zip(hqi, window_i))
    return rhu(total, 10)


def is_limited(value):
    return value != sat(value, 12)


def compensate(window_i, window_q, hqq, hqi):
    """One output sample from a window whose entry m is the input at delay m."""
    return window_i[REF_TAP], sat(rounded_sum(window_i, window_q, hqq, hqi), 12)


def compensate_stream(samples_i, samples_q, hqq, hqi):
    """Q_out[n] and I_out[n] = I[n - 2] for every n, with zeros ahead of the first sample."""
    taps = len(hqq)
    padded_i = [0] * (taps - 1) + list(samples_i)
    padded_q = [0] * (taps - 1) + list(samples_q)
    out_i, out_q = [], []
    for n in range(len(samples_i)):
        head = n + taps - 1
        window_i = padded_i[head - taps + 1:head + 1][::-1]
        window_q = padded_q[head - taps + 1:head + 1][::-1]
        sample_i, sample_q = compensate(window_i, window_q, hqq, hqi)
        out_i.append(sample_i)
        out_q.append(sample_q)
    return out_i, out_q


class Compensator:
    """Clocked compensator. Each call of clock() is one rising edge and
    returns tx_out_i and tx_out_q as held after it. reset() is the sample
    reset. sat is STATUS[3] as held after the edge."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.active = identity_taps(self.taps)
        self.shadow = identity_taps(self.taps)
        self.line_i = [0] * self.taps
        self.line_q = [0] * self.taps
        self.line_gen = False
        self.stages = [(0, 0)] * 5
        self.limited = [False] * 5
        self.sat = False

    @property
    def clip(self):
        """Clip flag registered beside the result."""
        return self.limited[3]

    def write_shadow(self, hqq, hqi):
        self.shadow = (list(hqq), list(hqi))

    def clock(self, tx_i, tx_q, gen_sel=False, gen_i=0, gen_q=0, swap=False, sat_clear=False):
        # Product stage reads the state left by the previous edge. The
        # identity override follows the sample at the head of the line.
        taps = identity_taps(self.taps) if self.line_gen else self.active
        total = rounded_sum(self.line_i, self.line_q, *taps)
        product = (self.line_i[REF_TAP], sat(total, 12))

        # SAT, set from the clip flag of the result register. A clip in the
        # clock of a clear wins over the clear.
        self.sat = self.limited[3] or (self.sat and not sat_clear)

        # Sum A, sum B, result and output registers follow
        self.stages = [product] + self.stages[:4]
        self.limited = [is_limited(total)] + self.limited[:4]

        # Swap lands on the same edge
        if swap:
            self.active = (list(self.shadow[0]), list(self.shadow[1]))

        # Input mux and delay line
        head_i, head_q = (gen_i, gen_q) if gen_sel else (tx_i, tx_q)
        self.line_i = [head_i] + self.line_i[:-1]
        self.line_q = [head_q] + self.line_q[:-1]
        self.line_gen = bool(gen_sel)
        return self.stages[4]


# ----------------------------------------------------------------------------
# Tone-pair generator
# ----------------------------------------------------------------------------
def generator_sample(n, inc1, inc2, level):
    phase1 = n * inc1 % PHASE_MOD
    phase2 = n * inc2 % PHASE_MOD
    sample_i = sat(rhu(level * (cosine(phase1) + cosine(phase2)), 11), 12)
    sample_q = sat(rhu(level * (sine(phase1) + sine(phase2)), 11), 12)
    return sample_i, sample_q


class Generator:
    """Clocked generator: after a restart at edge s, g[n] is held from edge s + 2 + n."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase_stage = None
        self.table_stage = None
        self.output = (0, 0)

    def clock(self, restart=False, inc1=0, inc2=0, level=0):
        # Each stage carries the sample index and the settings it was started with
        if self.table_stage is not None:
            self.output = generator_sample(*self.table_stage)
        self.table_stage = self.phase_stage
        if restart:
            self.phase_stage = (0, inc1, inc2, level)
        elif self.phase_stage is not None:
            n, *settings = self.phase_stage
            self.phase_stage = (n + 1, *settings)
        return self.output


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def pack_capture(samples):
    """Capture words of SRAM a and SRAM b of one pair."""
    if len(samples) != CAP_SAMPLES:
        raise ValueError("a capture holds 2048 samples")
    words = [(samples[2 * w] & 0xFFF) | ((samples[2 * w + 1] & 0xFFF) << 16) for w in range(CAP_SAMPLES // 2)]
    return words[:512], words[512:]


def unpack_capture(words_a, words_b):
    samples = []
    for word in list(words_a) + list(words_b):
        samples += [word & 0xFFF, (word >> 16) & 0xFFF]
    return samples


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------
def correlate_sums(samples, inc_b1, inc_b2):
    """The four 40-bit sums A1re, A1im, A2re, A2im."""
    sums = [0, 0, 0, 0]
    for j, x in enumerate(samples):
        beat1 = j * inc_b1 % PHASE_MOD
        beat2 = j * inc_b2 % PHASE_MOD
        sums[0] += x * cosine(beat1)
        sums[1] -= x * sine(beat1)
        sums[2] += x * cosine(beat2)
        sums[3] -= x * sine(beat2)
    for value in sums:
        assert -(1 << 39) <= value < 1 << 39
    return sums


def correlate(samples, inc_b1, inc_b2):
    return [sat(rhu(value, 4), 32) for value in correlate_sums(samples, inc_b1, inc_b2)]


# ----------------------------------------------------------------------------
# Calibration configuration
# ----------------------------------------------------------------------------
@dataclass
class Config:
    npoints:   int = TAPS
    fstart:    int = 0x020000
    fstep:     int = 0x040000
    beat:      int = 0x008000
    level_hi:  int = 0x700
    level_lo:  int = 0x380
    cap_delay: int = 64
    pivot_min: int = 0x00010000


@dataclass
class Loop:
    loop_delay: int = 5
    g0:         int = 1075
    g1:         int = -40
    p0:         int = 35
    det_offset: int = 100


def tone_increments(config, k):
    inc1 = (config.fstart + k * config.fstep) % PHASE_MOD
    inc2 = (inc1 + config.beat) % PHASE_MOD
    return inc1, inc2


def meas_address(k, level, c):
    return (k & 31) << 3 | (level & 1) << 2 | (c & 3)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def point_error(words_hi, words_lo, k=0):
    """E_re and E_im of one point, scale 2^20."""
    d1re, d1im, d2re, d2im = [sat((hi - lo) >> 8, 24) for hi, lo in zip(words_hi, words_lo)]
    num_re = d2re * d1re + d2im * d1im
    num_im = d2im * d1re - d2re * d1im
    den = d1re * d1re + d1im * d1im
    b = den >> 16
    if b == 0:
        raise CalError(ERR_REF_ZERO, f"point {k}")
    e_re, fault_re = div(num_re << 4, b)
    e_im, fault_im = div(num_im << 4, b)
    if fault_re or fault_im:
        raise CalError(ERR_DIV_OVF, f"error of point {k}")
    return e_re, e_im


def equation_rows(inc1, taps=TAPS):
    c = [cosine((inc1 * (m - REF_TAP)) % PHASE_MOD) for m in range(taps)]
    s = [sine((inc1 * (m - REF_TAP)) % PHASE_MOD) for m in range(taps)]
    return c + s, [-x for x in s] + c


def normal_equations(increments, errors, taps=TAPS):
    n = 2 * taps
    matrix = [[0] * n for _ in range(n)]
    rhs = [0] * n
    for inc1, (e_re, e_im) in zip(increments, errors):
        r_re = sat((1 << 20) + 2 * e_re, 24)
        r_im = sat(2 * e_im, 24)
        a_re, a_im = equation_rows(inc1, taps)
        for i in range(n):
            for j in range(n):
                matrix[i][j] += a_re[i] * a_re[j] + a_im[i] * a_im[j]
            rhs[i] += (a_re[i] * r_re + a_im[i] * r_im) >> 10
    return matrix, rhs


def ldl_factor(matrix, pivot_min):
    """L (s4.20) and D (scale 2^20) of M, with the solver's rounding."""
    n = len(matrix)
    lower = [[0] * n for _ in range(n)]
    diag = [0] * n
    for j in range(n):
        row = [sat((lower[j][k] * nar(diag[k])) >> 20, 24) for k in range(j)]
        diag[j] = sat(((matrix[j][j] << 16) - sum(lower[j][k] * row[k] for k in range(j))) >> 16, 32)
        if diag[j] < pivot_min:
            raise CalError(ERR_PIVOT, f"pivot {j}")
        for i in range(j + 1, n):
            r = sat(((matrix[i][j] << 16) - sum(lower[i][k] * row[k] for k in range(j))) >> 16, 32)
            quotient, fault = div(r << 20, diag[j])
            if fault:
                raise CalError(ERR_DIV_OVF, f"L[{i}][{j}]")
            lower[i][j] = sat(quotient, 24)
    return lower, diag


def ldl_solve(lower, diag, rhs):
    n = len(rhs)
    y = [0] * n
    for i in range(n):
        y[i] = sat(((rhs[i] << 16) - sum(lower[i][k] * nar(y[k]) for k in range(i))) >> 16, 32)
    z = [0] * n
    for i in range(n):
        z[i], fault = div(y[i] << 20, diag[i])
        if fault:
            raise CalError(ERR_DIV_OVF, f"z[{i}]")
    t = [0] * n
    for i in reversed(range(n)):
        t[i] = sat(((z[i] << 16) - sum(lower[k][i] * nar(t[k]) for k in range(i + 1, n))) >> 16, 32)
    return y, z, t


def quantize_taps(t, taps=TAPS):
    coefficients = [sat(rhu(value, 10), 12) for value in t]
    return coefficients[:taps], coefficients[taps:]


@dataclass
class Result:
    error:   int
    where:   str = ""
    hqq:     list = field(default_factory=list)
    hqi:     list = field(default_factory=list)
    words:   dict = field(default_factory=dict)
    errors:  list = field(default_factory=list)
    matrix:  list = field(default_factory=list)
    rhs:     list = field(default_factory=list)
    lower:   list = field(default_factory=list)
    diag:    list = field(default_factory=list)
    t:       list = field(default_factory=list)


def solve(config, words, taps=TAPS):
    """Solver steps after the measurements. words[(k, level)] holds the four
    correlator words of a measurement."""
    result = Result(ERR_NONE, words=words)
    try:
        increments = [tone_increments(config, k)[0] for k in range(config.npoints)]
        for k in range(config.npoints):
            result.errors.append(point_error(words[(k, 0)], words[(k, 1)], k))
        result.matrix, result.rhs = normal_equations(increments, result.errors, taps)
        result.lower, result.diag = ldl_factor(result.matrix, to_signed(config.pivot_min, 32))
        _, _, result.t = ldl_solve(result.lower, result.diag, result.rhs)
    except CalError as fault:
        result.error, result.where = fault.code, fault.where
        return result
    result.hqq, result.hqi = quantize_taps(result.t, taps)
    return result


def norm_memory(result, taps=TAPS):
    """Normal-equation SRAM after the factorization, as 32-bit words."""
    memory = [0] * 256
    n = 2 * taps
    for i in range(min(n, len(result.lower))):
        for j in range(i + 1):
            value = result.diag[i] if i == j else result.lower[i][j]
            memory[i * (i + 1) // 2 + j] = to_unsigned(value, 32)
    for i, value in enumerate(result.rhs):
        memory[NORM_V_BASE + i] = to_unsigned(value, 32)
    for k, (e_re, e_im) in enumerate(result.errors):
        memory[NORM_E_BASE + 2 * k] = to_unsigned(e_re, 32)
        memory[NORM_E_BASE + 2 * k + 1] = to_unsigned(e_im, 32)
    return memory


# ----------------------------------------------------------------------------
# Testbench loop
# ----------------------------------------------------------------------------
def loop_capture(config, loop, inc1, inc2, level, hqq=None, hqi=None):
    """The 2,048 samples captured in one measurement through the testbench
    loop. With taps given, the compensator uses them in place of the
    identity set, which the block itself never does during a calibration."""
    offset = config.cap_delay - loop.loop_delay - COMP_LATENCY
    if offset < 1:
        raise ValueError("CAP_DELAY must be at least LOOP_DELAY + 9")
    first = offset - 1
    if hqq is None:
        span = range(first, offset + CAP_SAMPLES)
        generated = [generator_sample(n, inc1, inc2, level) for n in span]
        out_i = [g[0] for g in generated]
        out_q = [g[1] for g in generated]
    else:
        behind = len(hqq) - 1 - REF_TAP
        if first - behind < 0:
            raise ValueError("capture starts inside the compensator window")
        span = range(first - behind, offset + CAP_SAMPLES + REF_TAP)
        generated = [generator_sample(n, inc1, inc2, level) for n in span]
        comp_i, comp_q = compensate_stream([g[0] for g in generated], [g[1] for g in generated], hqq, hqi)
        # Output n of the stream has its reference at input n - 2
        out_i = comp_i[behind + REF_TAP:][:CAP_SAMPLES + 1]
        out_q = comp_q[behind + REF_TAP:][:CAP_SAMPLES + 1]

    samples = []
    for j in range(CAP_SAMPLES):
        now = j + 1
        analog_i = out_i[now]
        analog_q = (loop.g0 * out_q[now] + loop.g1 * out_q[now - 1] + loop.p0 * out_i[now]) >> 10
        envelope = analog_i * analog_i + analog_q * analog_q
        x = min(4095, (envelope >> 11) + loop.det_offset)
        if x < 0:
            raise ValueError("detector sample below zero")
        samples.append(x)
    return samples


def measure(config, loop, hqq=None, hqi=None):
    """Correlator words of every measurement, keyed by (point, level)."""
    words = {}
    for k in range(config.npoints):
        inc1, inc2 = tone_increments(config, k)
        for level_index, level in enumerate((config.level_hi, config.level_lo)):
            samples = loop_capture(config, loop, inc1, inc2, level, hqq, hqi)
            words[(k, level_index)] = correlate(samples, config.beat, 2 * inc1 % PHASE_MOD)
    return words


def calibrate(config, loop, taps=TAPS):
    if not taps <= config.npoints <= MAX_POINTS:
        return Result(ERR_POINTS, "NPOINTS")
    return solve(config, measure(config, loop), taps)


def meas_memory(words):
    memory = [0] * 256
    for (k, level), four in words.items():
        for c, value in enumerate(four):
            memory[meas_address(k, level, c)] = to_unsigned(value, 32)
    return memory


# ----------------------------------------------------------------------------
# Image of the loop
# ----------------------------------------------------------------------------
def loop_image(loop, inc1, hqq, hqi):
    """Image-to-signal ratio of the compensator and the loop's analog path
    for a tone at increment inc1, in floating point."""
    w = 2 * math.pi * inc1 / PHASE_MOD
    rotation = [cmath.exp(-1j * w * m) for m in range(len(hqq))]
    plus_i = 0.5
    plus_q = 0.5 / 1j
    comp_i = plus_i * rotation[REF_TAP]
    comp_q = sum(h * r for h, r in zip(hqq, rotation)) / ONE * plus_q + sum(h * r for h, r in zip(hqi, rotation)) / ONE * plus_i
    analog_q = ((loop.g0 + loop.g1 * cmath.exp(-1j * w)) * comp_q + loop.p0 * comp_i) / 1024
    wanted = comp_i + 1j * analog_q
    image = comp_i.conjugate() + 1j * analog_q.conjugate()
    return abs(image) / abs(wanted)
