#!/usr/bin/env python3
"""Write the testbench's case files in tests/cases from the reference model.

Run from the project root: python3 tests/gen_cases.py
"""

import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cayenne_model as model  # noqa: E402

KERNEL_TAPS = 1
OUT = ROOT / "tests" / "cases"

# the kernel index counts the breakpoints passed, so their order must not matter
UNSORTED = [400, -1000, 150, -30, 30, -400, -150]

KIND_CONFIG = 0x43
KIND_STREAM = 0x53
KIND_EXPECT = 0x52
KIND_VALUES = 0x56
KIND_END = 0x45


class CaseFile:
    def __init__(self, name):
        self.name = name
        self.words = []
        self.configs = []
        self.streams = []
        self.expects = []
        self.values = {}

    def block(self, kind, ident, payload):
        self.words.append((kind << 56) | (len(payload) << 32) | ident)
        self.words.extend(payload)

    def config(self, cfg):
        ident = len(self.configs)
        self.configs.append(cfg)
        payload = [(address << 32) | data for address, data in cfg.register_writes()]
        self.block(KIND_CONFIG, ident, payload)
        return ident

    def stream(self, samples):
        """samples holds (sop, i, q) in stream order, all valid."""
        ident = len(self.streams)
        self.streams.append(samples)
        payload = [(sop << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF) for sop, i, q in samples]
        self.block(KIND_STREAM, ident, payload)
        return ident

    def expect(self, stream, config, occasion, minimum=0, maximum=8):
        cfg = self.configs[config]
        words = captured(self.streams[stream], cfg)
        if len(words) != 1:
            raise SystemExit(f"{self.name}: stream {stream} captures {len(words)} symbols")
        reports = model.process_symbol(words[0], cfg, occasion)
        if not minimum <= len(reports) <= maximum:
            raise SystemExit(f"{self.name}: stream {stream} gives {len(reports)} reports, "
                             f"wanted {minimum} to {maximum}")
        ident = len(self.expects)
        self.expects.append(reports)
        head = (stream << 32) | (config << 16) | (occasion & 0xFFFF)
        self.block(KIND_EXPECT, ident, [head] + reports)
        return reports

    def value_list(self, ident, values):
        self.values[ident] = values
        self.block(KIND_VALUES, ident, [value & 0xFFFFFFFFFFFFFFFF for value in values])

    def write(self):
        self.block(KIND_END, 0, [])
        path = OUT / f"{self.name}.hex"
        lines = [f"// made by tests/gen_cases.py from the reference model, rerun with: python3 tests/gen_cases.py"]
        lines += [f"{word:016x}" for word in self.words]
        path.write_text("\n".join(lines) + "\n")
        print(f"{path.relative_to(ROOT)}: {len(self.words)} words, "
              f"{len(self.streams)} streams, {sum(len(r) for r in self.expects)} reports")


def captured(samples, cfg):
    front = model.Front()
    front.set_enable(1, cfg)
    symbols = []
    for sop, i, q in samples:
        for event in front.feed(1, sop, i, q, full=False):
            if event[0] == "symbol":
                symbols.append(event[1])
    return symbols


def symbol_samples(cfg, rng, users, noise=6.0):
    """One framed stream of prefix and symbol with random users.

    users holds (delay, amplitude, offset_bins); the phase is random.
    """
    sequence = model.ranging_sequence(cfg.seed)
    placed = [(delay, amplitude * cmath.exp(2j * math.pi * rng.random())) for delay, amplitude, _ in users]
    offsets = [offset for _, _, offset in users]
    samples = model.user_samples(sequence, placed, cfg.prefix_len & 0x1FF, noise, rng.getrandbits(32), offsets)
    return frame(samples)


def frame(samples):
    return [(1 if n == 0 else 0, i, q) for n, (i, q) in enumerate(samples)]


def junk(rng, count, sop_first=True):
    return [(1 if (n == 0 and sop_first) else 0, rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            for n in range(count)]


def random_users(rng, count, strongest=520, ratio=0.8, offsets=True):
    delays = rng.sample(range(512), count)
    users = []
    amplitude = strongest
    for delay in delays:
        offset = rng.uniform(-0.45, 0.45) if offsets else 0.0
        users.append((delay, amplitude, offset))
        amplitude *= ratio
    return users


def base_config(seed, **changes):
    cfg = model.example_config(KERNEL_TAPS, seed)
    cfg.seed = seed

    # narrow breakpoints, so that the alias imbalances of these cases spread over all eight kernels
    cfg.breakpoints = [-1000, -400, -150, -30, 30, 150, 400]
    for key, value in changes.items():
        setattr(cfg, key, value)
    return cfg


def common_values(case):
    case.value_list(0, [base_config(1).id_word(), KERNEL_TAPS])


# cases

def workload():
    case = CaseFile("workload")
    common_values(case)
    rng = random.Random(101)
    config = case.config(base_config(11, taper_len=8))
    for number in range(4):
        stream = case.stream(symbol_samples(case.configs[config], rng, random_users(rng, 8)))
        case.expect(stream, config, number + 1, minimum=4)
    case.write()


def users8():
    case = CaseFile("users8")
    common_values(case)
    rng = random.Random(102)
    config = case.config(base_config(12, prefix_len=0, taper_len=32, breakpoints=UNSORTED))
    for number in range(2):
        stream = case.stream(symbol_samples(case.configs[config], rng, random_users(rng, 8, 600, 0.85)))
        case.expect(stream, config, number + 1, minimum=8)
    case.write()


def backpressure():
    case = CaseFile("backpressure")
    common_values(case)
    rng = random.Random(103)
    config = case.config(base_config(13, prefix_len=17))
    for number in range(4):
        stream = case.stream(symbol_samples(case.configs[config], rng, random_users(rng, 8, 600, 0.85)))
        case.expect(stream, config, number + 1, minimum=8)
    case.write()


def framing():
    case = CaseFile("framing")
    common_values(case)
    rng = random.Random(104)
    cfg = base_config(14, max_users=3, taper_len=4)
    config = case.config(cfg)
    prefix = cfg.prefix_len

    def clean():
        return symbol_samples(cfg, rng, random_users(rng, 4))

    # plain symbol
    case.expect(case.stream(clean()), config, 1, minimum=3)

    # restarts in the prefix and in the symbol
    stream = junk(rng, 10) + junk(rng, prefix + 300) + clean()
    case.expect(case.stream(stream), config, 2, minimum=3)

    # restart one sample before the last symbol sample
    stream = junk(rng, prefix + 510) + clean()
    case.expect(case.stream(stream), config, 3, minimum=3)

    # overflow: the third of three streams meets a full buffer
    first = case.stream(clean())
    second = case.stream(clean())
    case.stream(clean())
    fourth = case.stream(clean())
    case.expect(first, config, 4, minimum=3)
    case.expect(second, config, 5, minimum=3)
    case.expect(fourth, config, 6, minimum=3)

    # front disabled in the middle of a symbol, then a clean one
    case.stream(clean())
    case.expect(case.stream(clean()), config, 7, minimum=3)

    front = model.Front()
    front.set_enable(1, cfg)
    for index in (1, 2):
        for sop, i, q in case.streams[index]:
            front.feed(1, sop, i, q, full=False)
    case.value_list(1, [front.framing_errors, 1])
    case.write()


def resets():
    case = CaseFile("resets")
    common_values(case)
    rng = random.Random(105)
    cfg = base_config(15, max_users=2)
    config = case.config(cfg)
    for _ in range(8):
        stream = case.stream(symbol_samples(cfg, rng, random_users(rng, 4)))
        case.expect(stream, config, 0, minimum=2)

    # reference bins rewritten while the core reset hits
    case.value_list(1, [64] + [rng.getrandbits(32) for _ in range(64)])
    case.write()


def slverr():
    case = CaseFile("slverr")
    common_values(case)
    rng = random.Random(106)
    cfg = base_config(16, max_users=4)
    config = case.config(cfg)
    occasions = [1, 2, 1]
    for occasion in occasions:
        stream = case.stream(symbol_samples(cfg, rng, random_users(rng, 5)))
        case.expect(stream, config, occasion, minimum=4)
    case.write()


def disabled():
    case = CaseFile("disabled")
    common_values(case)
    rng = random.Random(107)
    cfg = base_config(17, max_users=3)
    config = case.config(cfg)
    for _ in range(3):
        case.stream(symbol_samples(cfg, rng, random_users(rng, 4)))
    case.expect(case.stream(symbol_samples(cfg, rng, random_users(rng, 4))), config, 1, minimum=3)

    # a symbol waiting behind an occasion is discarded once ENGINE_EN is cleared
    case.expect(case.stream(symbol_samples(cfg, rng, random_users(rng, 4))), config, 2, minimum=3)
    case.stream(symbol_samples(cfg, rng, random_users(rng, 4)))
    case.value_list(1, [3])
    case.write()


def find_tie(cfg, rng, first, second, others):
    """Search amplitudes and phases until the first correlation holds an exact tie at the two delays."""
    sequence = model.ranging_sequence(cfg.seed)
    for attempt in range(4000):
        amplitude = rng.uniform(500, 900)
        phase = math.pi / 4 + rng.uniform(-0.15, 0.15)
        skew = rng.uniform(-0.06, 0.06)
        users = [(first, amplitude * cmath.exp(1j * phase)), (second, amplitude * cmath.exp(1j * (phase + skew)))]
        users += [(delay, amp * cmath.exp(2j * math.pi * rng.random())) for delay, amp in others]
        samples = model.user_samples(sequence, users, cfg.prefix_len, 0.0, 0)
        words = model.taper_symbol(samples[cfg.prefix_len:], cfg)
        spectrum = model.forward(words, cfg.fwd_scale)
        reference = [(model.signed(re, 16), model.signed(im, 16)) for re, im in cfg.reference]
        magnitude = model.magnitudes(model.correlate(spectrum, reference, cfg.inv_scale))
        top = max(magnitude)
        winners = [d for d in range(512) if magnitude[d] == top]
        if winners == sorted([first, second]):
            return frame(samples)
    raise SystemExit(f"no exact tie found for delays {first} and {second}")


def ties():
    case = CaseFile("ties")
    common_values(case)
    rng = random.Random(108)
    cfg = base_config(18, max_users=3, inv_scale=0x000, threshold=0x10000, breakpoints=UNSORTED)
    config = case.config(cfg)

    # one butterfly pair of the last inverse stage, then two delays in different cycles
    pairs = [(141, 141 + 256), (389, 58)]
    for number, (first, second) in enumerate(pairs):
        stream = case.stream(find_tie(cfg, rng, first, second, [(300, 120)]))
        reports = case.expect(stream, config, number + 1, minimum=1)
        delay = model.report_fields(reports[0])["delay"]
        if delay != min(first, second):
            raise SystemExit(f"ties: model reports {delay} for the tie {first}, {second}")
    case.value_list(1, [value for pair in pairs for value in pair])
    case.write()


def edges():
    case = CaseFile("edges")
    common_values(case)
    rng = random.Random(109)
    cfg = base_config(19, max_users=8)
    wide = case.config(cfg)
    occasion = 1

    # delays 0 and 511 with the aliases wrapping
    users = [(0, 520, 0.2), (511, 430, -0.3)] + random_users(rng, 4, 300)
    edge_stream = case.stream(symbol_samples(cfg, rng, users))
    reports = case.expect(edge_stream, wide, occasion, minimum=4)
    found = {model.report_fields(word)["delay"] for word in reports}
    if not {0, 511} <= found:
        raise SystemExit(f"edges: delays 0 and 511 not both found ({sorted(found)})")
    occasion += 1

    # threshold just below and at the second user's peak magnitude
    two = base_config(19, max_users=2)
    stream = case.stream(symbol_samples(two, rng, random_users(rng, 4)))
    words = captured(case.streams[stream], two)[0]
    _, trace = model.process_symbol(words, two, 0, trace=True)
    second_peak = trace["users"][1]["peak_magnitude"]
    below = case.config(base_config(19, max_users=2, threshold=second_peak - 1))
    case.expect(stream, below, occasion, minimum=2, maximum=2)
    occasion += 1
    at = case.config(base_config(19, max_users=2, threshold=second_peak))
    case.expect(stream, at, occasion, minimum=1, maximum=1)
    occasion += 1

    # one user only
    single = case.config(base_config(19, max_users=1))
    case.expect(edge_stream, single, occasion, minimum=1, maximum=1)
    occasion += 1

    # eight users, with MAX_USERS and THRESHOLD rewritten during the occasion
    case.expect(edge_stream, wide, occasion, minimum=4)
    occasion += 1
    silent = case.config(base_config(19, max_users=2, threshold=0xFFFFFFFF))
    case.expect(edge_stream, silent, occasion, minimum=0, maximum=0)
    occasion += 1
    zero = case.config(base_config(19, max_users=8, threshold=0))
    case.expect(edge_stream, zero, occasion, minimum=8)
    occasion += 1

    # a gain high enough that each part saturates at both limits
    loud = case.config(base_config(19, max_users=3, gain=0x6000))
    reports = case.expect(edge_stream, loud, occasion, minimum=3)
    for part in ("gain_re", "gain_im"):
        values = {model.report_fields(word)[part] for word in reports}
        if not {-32768, 32767} <= values:
            raise SystemExit(f"edges: {part} does not reach both saturation limits ({sorted(values)})")

    case.value_list(1, [second_peak])
    case.write()


def sop_burst(count):
    return [(1, 0, 0)] * count


def counters():
    case = CaseFile("counters")
    common_values(case)
    rng = random.Random(110)
    cfg = base_config(20, prefix_len=0)
    config = case.config(cfg)

    # three symbols hold the buffer, because the first fills the report queue and the second waits on it
    for number in range(3):
        stream = case.stream(symbol_samples(cfg, rng, random_users(rng, 8, 600, 0.85)))
        case.expect(stream, config, number + 1, minimum=8 if number == 0 else 1)

    # counts with bit 14 and a spread of lower bits set, and DISCARDED above 1023
    framing_sops = 0x4B2E
    overflow_sops = 0x5A6D
    discard_symbols = 1030

    # 32 ignored samples after each released symbol give the release time to reach the front
    discard_period = 512 + 32

    front = model.Front()
    front.set_enable(1, cfg)
    for sop, i, q in sop_burst(framing_sops):
        front.feed(1, sop, i, q, full=False)
    burst_framing_errors = front.framing_errors
    for stream in case.streams:
        for sop, i, q in stream:
            front.feed(1, sop, i, q, full=False)
    for sop, i, q in sop_burst(overflow_sops):
        front.feed(1, sop, i, q, full=True)
    discarded = 0
    for n in range(discard_symbols * discard_period):
        for event in front.feed(1, int(n % discard_period == 0), 0, 0, full=False):
            discarded += event[0] == "symbol"
    case.value_list(1, [framing_sops, burst_framing_errors, front.framing_errors, overflow_sops, front.overflows,
                        discard_symbols, discard_period, discarded])
    case.write()


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    for make in (workload, users8, backpressure, framing, resets, slverr, disabled, ties, edges, counters):
        make()


if __name__ == "__main__":
    main()
