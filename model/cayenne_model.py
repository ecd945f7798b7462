import cmath
import math
import random
from dataclasses import dataclass, field

N = 512
ID_BASE = 0xCA5E0100


# number formats

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat16(x):
    if x < -32768:
        return -32768
    if x > 32767:
        return 32767
    return x


def cmul(a, b):
    re = rnd(a[0] * b[0] - a[1] * b[1], 15)
    im = rnd(a[0] * b[1] + a[1] * b[0], 15)
    return (re, im)


def cmuls(a, b):
    re, im = cmul(a, b)
    return (sat16(re), sat16(im))


def conj(a):
    return (a[0], -a[1])


def bitrev(n):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return (signed(word >> 16, 16), signed(word, 16))


W = [(math.floor(32767 * math.cos(2 * math.pi * n / N) + 0.5),
      math.floor(-32767 * math.sin(2 * math.pi * n / N) + 0.5)) for n in range(N)]


# configuration

def reset_kernel_taps(count):
    return [[(0x7FFF, 0)] + [(0, 0)] * (count - 1) for _ in range(8)]


@dataclass
class Config:
    engine_en: int = 0
    front_en: int = 0
    threshold: int = 0x00010000
    max_users: int = 4
    prefix_len: int = 32
    taper_len: int = 0
    fwd_scale: int = 0x1FF
    inv_scale: int = 0x1FF
    alias_offset: int = 16
    gain: int = 0x1000
    breakpoints: list = field(default_factory=lambda: [0] * 7)
    taper: list = field(default_factory=lambda: [0xFFFF] * 32)
    kernel_offsets: list = field(default_factory=lambda: [0] * 8)
    kernel_taps: list = None
    reference: list = field(default_factory=lambda: [(0, 0)] * N)
    kernel_taps_count: int = 2

    def __post_init__(self):
        if not 1 <= self.kernel_taps_count <= 3:
            raise ValueError("kernel_taps_count must be 1 to 3")
        if self.kernel_taps is None:
            self.kernel_taps = reset_kernel_taps(self.kernel_taps_count)

    def id_word(self):
        return ID_BASE + self.kernel_taps_count

    def ctrl_word(self):
        return (self.engine_en & 1) | ((self.front_en & 1) << 1)

    def register_writes(self):
        writes = []

        # engine and any-time registers
        writes.append((0x000C, self.threshold & 0xFFFFFFFF))
        writes.append((0x0010, self.max_users))
        writes.append((0x001C, self.fwd_scale & 0x1FF))
        writes.append((0x0020, self.inv_scale & 0x1FF))
        writes.append((0x0024, self.alias_offset & 0x1FF))
        writes.append((0x0028, self.gain & 0xFFFF))
        for j, value in enumerate(self.breakpoints):
            writes.append((0x0040 + 4 * j, value & 0xFFFF))

        # reference
        for k, (re, im) in enumerate(self.reference):
            writes.append((0x1000 + 4 * k, pack(re, im)))

        # kernels
        for q in range(8):
            writes.append((0x0200 + 16 * q, self.kernel_offsets[q] & 0xF))
            for t in range(self.kernel_taps_count):
                re, im = self.kernel_taps[q][t]
                writes.append((0x0204 + 16 * q + 4 * t, pack(re, im)))

        # front
        for j, value in enumerate(self.taper):
            writes.append((0x0100 + 4 * j, value & 0xFFFF))
        writes.append((0x0014, self.prefix_len & 0x1FF))
        writes.append((0x0018, self.taper_len))
        return writes


# sample front

def taper_words(samples, taper_len, taper):
    if not 0 <= taper_len <= 32:
        raise ValueError("TAPER_LEN must be 0 to 32")
    words = []
    for n, (i, q) in enumerate(samples):
        i = signed(i, 12)
        q = signed(q, 12)
        if n < taper_len:
            c = taper[n] & 0xFFFF
        elif n >= N - taper_len:
            c = taper[N - 1 - n] & 0xFFFF
        else:
            c = None
        if c is None:
            words.append(pack(i * 16, q * 16))
        else:
            words.append(pack(rnd(i * c, 12), rnd(q * c, 12)))
    return words


def taper_symbol(samples, cfg):
    if len(samples) != N:
        raise ValueError("a symbol has 512 samples")
    return taper_words(samples, cfg.taper_len, cfg.taper)


class Front:
    """Framing of the sample front, one call of feed() per clk_smp cycle.

    set_enable() takes the enable as it comes out of the synchronizer. The
    buffer counts as full from a publish until release(); the caller can
    override that per sample with feed(..., full=...), because only the core's
    timing decides when the release lands.
    """

    def __init__(self, cfg=None):
        self.reset()
        if cfg is not None and cfg.front_en:
            self.set_enable(1, cfg)

    def reset(self):
        self.enabled = False
        self.state = "idle"
        self.position = 0
        self.samples = []
        self.held = False
        self.framing_errors = 0
        self.overflows = 0

    def set_enable(self, level, cfg=None):
        if level and not self.enabled:
            self.enabled = True
            self.prefix_len = cfg.prefix_len & 0x1FF
            self.taper_len = cfg.taper_len
            self.taper = list(cfg.taper)
            self.state = "wait"
        elif not level and self.enabled:
            self.enabled = False
            self.state = "idle"
            self.samples = []

    def release(self):
        self.held = False

    def idle(self):
        return not self.enabled and self.state == "idle"

    def feed(self, valid, sop, i=0, q=0, full=None):
        events = []
        if not self.enabled or not valid:
            return events

        # start or restart on sop
        if sop:
            if self.state in ("prefix", "symbol"):
                self.framing_errors = (self.framing_errors + 1) & 0xFFFF
                events.append(("framing_error",))
            self.state = "prefix"
            self.position = 0
            self.samples = []
        elif self.state in ("wait", "drop"):
            return events
        else:
            self.position += 1

        if self.position < self.prefix_len:
            return events
        n = self.position - self.prefix_len

        # overflow check on the first symbol sample
        if n == 0:
            self.state = "symbol"
            busy = self.held if full is None else full
            if busy:
                self.overflows = (self.overflows + 1) & 0xFFFF
                self.state = "drop"
                events.append(("overflow",))
                return events

        self.samples.append((i, q))
        if len(self.samples) == N:
            words = taper_words(self.samples, self.taper_len, self.taper)
            self.samples = []
            self.held = True
            self.state = "wait"
            events.append(("symbol", words))
        return events


# transform

def transform(work, schedule, inverse=False):
    v = list(work)
    for s in range(9):
        h = 1 << s
        step = 256 >> s
        scaled = (schedule >> s) & 1
        out = [None] * N
        for base in range(0, N, 2 * h):
            for j in range(h):
                i1 = base + j
                i2 = i1 + h
                w = W[j * step]
                if inverse:
                    w = conj(w)
                t = cmul(w, v[i2])
                a = v[i1]
                if scaled:
                    out[i1] = (sat16(rnd(a[0] + t[0], 1)), sat16(rnd(a[1] + t[1], 1)))
                    out[i2] = (sat16(rnd(a[0] - t[0], 1)), sat16(rnd(a[1] - t[1], 1)))
                else:
                    out[i1] = (sat16(a[0] + t[0]), sat16(a[1] + t[1]))
                    out[i2] = (sat16(a[0] - t[0]), sat16(a[1] - t[1]))
        v = out
    return v


def load_bitrev(values):
    work = [None] * N
    for n, value in enumerate(values):
        work[bitrev(n)] = value
    return work


def forward(words, fwd_scale):
    return transform(load_bitrev([unpack(word) for word in words]), fwd_scale)


# one user

def correlate(residual, reference, inv_scale):
    product = [cmuls(residual[k], conj(reference[k])) for k in range(N)]
    return transform(load_bitrev(product), inv_scale, inverse=True)


def magnitudes(c):
    return [re * re + im * im for re, im in c]


def find_peak(m):
    peak = 0
    for d in range(1, N):
        if m[d] > m[peak]:
            peak = d
    return peak


def choose_kernel(imbalance, peak_m, breakpoints):
    return sum(1 for bp in breakpoints if imbalance * 32768 >= signed(bp, 16) * peak_m)


def scale_gain(c_peak, gain):
    gain &= 0xFFFF
    return (sat16(rnd(c_peak[0] * gain, 12)), sat16(rnd(c_peak[1] * gain, 12)))


def rebuild(residual, reference, peak, g, offset, taps):
    ramp = [cmuls(reference[k], W[(k * peak) % N]) for k in range(N)]
    weights = [cmuls(g, tap) for tap in taps]
    result = []
    for k in range(N):
        y_re = 0
        y_im = 0
        for t, weight in enumerate(weights):
            term = cmul(weight, ramp[(k - offset - t) % N])
            y_re += term[0]
            y_im += term[1]
        result.append((sat16(residual[k][0] - y_re), sat16(residual[k][1] - y_im)))
    return result


def report_word(occasion, user, peak, kernel, peak_m, g):
    return (((occasion & 0xF) << 60) | ((user & 7) << 57) | ((peak & 0x1FF) << 48)
            | ((kernel & 7) << 45) | (((peak_m >> 19) & 0x1FFF) << 32)
            | ((g[0] & 0xFFFF) << 16) | (g[1] & 0xFFFF))


def report_fields(word):
    return {
        "occasion": (word >> 60) & 0xF,
        "user": (word >> 57) & 7,
        "delay": (word >> 48) & 0x1FF,
        "kernel": (word >> 45) & 7,
        "magnitude": (word >> 32) & 0x1FFF,
        "gain_re": signed(word >> 16, 16),
        "gain_im": signed(word, 16),
    }


# occasion

def process_symbol(words, cfg, occasion_number, trace=False):
    if len(words) != N:
        raise ValueError("a symbol has 512 words")
    if not 1 <= cfg.max_users <= 8:
        raise ValueError("MAX_USERS must be 1 to 8")
    threshold = cfg.threshold & 0xFFFFFFFF
    alias = cfg.alias_offset & 0x1FF
    reference = [(signed(re, 16), signed(im, 16)) for re, im in cfg.reference]
    count = cfg.kernel_taps_count

    residual = forward(words, cfg.fwd_scale)
    steps = []
    info = {"spectrum": residual, "users": steps}
    reports = []

    for user in range(cfg.max_users):
        c = correlate(residual, reference, cfg.inv_scale)
        m = magnitudes(c)
        peak = find_peak(m)
        step = {"user": user, "correlation": c, "magnitudes": m, "peak": peak,
                "peak_magnitude": m[peak], "found": m[peak] > threshold}
        steps.append(step)
        if not step["found"]:
            break

        # aliases and kernel
        alias_plus = m[(peak + alias) % N]
        alias_minus = m[(peak - alias) % N]
        imbalance = alias_plus - alias_minus
        kernel = choose_kernel(imbalance, m[peak], cfg.breakpoints)
        g = scale_gain(c[peak], cfg.gain)
        reports.append(report_word(occasion_number, user, peak, kernel, m[peak], g))
        step.update(alias_plus=alias_plus, alias_minus=alias_minus,
                    imbalance=imbalance, kernel=kernel, gain=g, residual=None)

        if user == cfg.max_users - 1:
            break
        offset = signed(cfg.kernel_offsets[kernel], 4)
        taps = [(signed(re, 16), signed(im, 16)) for re, im in cfg.kernel_taps[kernel][:count]]
        residual = rebuild(residual, reference, peak, g, offset, taps)
        step["residual"] = residual

    if trace:
        return reports, info
    return reports


# example parameters

def ranging_sequence(seed):
    generator = random.Random(seed)
    return [(1 - 2 * generator.getrandbits(1), 1 - 2 * generator.getrandbits(1)) for _ in range(N)]


def reference_from_sequence(sequence):
    # forward transform at 8192 per part with stages 0 to 4 scaled, so F is 256 times
    # the sequence's DFT and its largest part stays near 24000 for a random sequence
    work = load_bitrev([(8192 * re, 8192 * im) for re, im in sequence])
    return transform(work, 0x01F)


def leakage(offset_bins, shift):
    total = sum(cmath.exp(2j * math.pi * (offset_bins - shift) * n / N) for n in range(N))
    return total / N


def frequency_kernel(offset_bins, count):
    if count == 1:
        start = 0
    elif count == 2:
        start = -1 if offset_bins < 0 else 0
    else:
        start = -1
    main = leakage(offset_bins, 0)
    taps = []
    for t in range(count):
        value = leakage(offset_bins, start + t) / main
        taps.append((sat16(round(value.real * 32768)), sat16(round(value.imag * 32768))))
    return start, taps


def example_config(kernel_taps, seed):
    cfg = Config(kernel_taps_count=kernel_taps)
    cfg.reference = reference_from_sequence(ranging_sequence(seed))
    cfg.fwd_scale = 0x0FF
    cfg.inv_scale = 0x00F
    cfg.gain = 0x0800
    cfg.threshold = 0x00100000
    cfg.max_users = 8
    cfg.alias_offset = 16
    cfg.breakpoints = [-24576, -16384, -8192, -3277, 3277, 8192, 16384]

    # kernel q stands for a frequency offset of (q - 4) / 8 bin, kernel 4 is plain
    for q in range(8):
        start, taps = frequency_kernel((q - 4) / 8, kernel_taps)
        cfg.kernel_offsets[q] = start
        cfg.kernel_taps[q] = taps

    # one tap cannot follow a fractional offset, so single-tap kernels only trim
    # the amplitude by up to 6 percent, which keeps kernels apart without
    # spoiling the cancellation when noise picks a neighbour of kernel 4
    if kernel_taps == 1:
        cfg.kernel_taps = [[(32767 - 512 * abs(q - 4), 0)] for q in range(8)]

    cfg.taper = [min(65535, round(65536 * 0.5 * (1 - math.cos(math.pi * (j + 0.5) / 32))))
                 for j in range(32)]
    cfg.taper_len = 0
    cfg.prefix_len = 32
    return cfg


def user_samples(sequence, users, prefix_len=32, noise=0.0, seed=0, offsets=None):
    """Prefix and symbol of several users as 12-bit (i, q) pairs.

    users holds (delay, amplitude) with a complex amplitude in sample LSB per
    part of the sequence. offsets, when given, holds one frequency offset in
    bins per user.
    """
    generator = random.Random(seed)
    samples = []
    for index in range(prefix_len + N):
        n = index - prefix_len
        value = 0j
        for u, (delay, amplitude) in enumerate(users):
            re, im = sequence[(n - delay) % N]
            chip = complex(re, im) * amplitude
            if offsets is not None:
                chip *= cmath.exp(2j * math.pi * offsets[u] * n / N)
            value += chip
        if noise:
            value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        i = max(-2048, min(2047, round(value.real)))
        q = max(-2048, min(2047, round(value.imag)))
        samples.append((i, q))
    return samples
