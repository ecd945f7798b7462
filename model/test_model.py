import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cayenne_model import (N, W, Config, Front, bitrev, cmul, cmuls, conj, example_config,
                           find_peak, load_bitrev, pack, process_symbol, ranging_sequence,
                           reference_from_sequence, report_fields, report_word, rnd, sat16,
                           taper_symbol, transform, unpack, user_samples)

try:
    import numpy
except ImportError:
    numpy = None

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def dft(values, inverse=False):
    if numpy is not None:
        data = numpy.array([complex(re, im) for re, im in values])
        return list(numpy.fft.ifft(data) * N if inverse else numpy.fft.fft(data))
    sign = 1 if inverse else -1
    data = [complex(re, im) for re, im in values]
    twiddle = [cmath.exp(sign * 2j * math.pi * n / N) for n in range(N)]
    return [sum(data[n] * twiddle[(n * k) % N] for n in range(N)) for k in range(N)]


def errors(fixed, exact):
    parts = []
    for (re, im), value in zip(fixed, exact):
        parts.append(abs(re - value.real))
        parts.append(abs(im - value.imag))
    return max(parts), math.sqrt(sum(e * e for e in parts) / len(parts))


# operators

check(rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-1, 1) == 0 and rnd(1, 1) == 1, "rnd half up")
check(rnd(6, 2) == 2 and rnd(-6, 2) == -1 and rnd(-5, 2) == -1 and rnd(-7, 2) == -2, "rnd by 2")
check(sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(-32768) == -32768, "sat16")
check(cmul((32767, 0), (-32768, 0)) == (-32767, 0), "cmul by W[0]")
check(cmul((1, 0), (16384, 0)) == (1, 0) and cmul((-1, 0), (16384, 0)) == (0, 0), "cmul rounds half up")
check(cmul((0, 32767), conj((0, -32768))) == (-32767, 0), "conj of -32768 kept")
check(cmul((-32768, -32768), (-32768, -32768)) == (0, 65536), "cmul unsaturated")
check(cmuls((-32768, -32768), (-32768, -32768)) == (0, 32767), "cmuls")
check(bitrev(1) == 256 and bitrev(3) == 384 and bitrev(256) == 1 and bitrev(511) == 511, "bitrev")
check(W[0] == (32767, 0) and W[64] == (23170, -23170) and W[128] == (0, -32767), "twiddles")
check(W[256] == (-32767, 0) and W[384] == (0, 32767), "twiddles, second half")
check(unpack(pack(-32768, 32767)) == (-32768, 32767) and pack(-1, 1) == 0xFFFF0001, "pack")

# keep the twiddle table clear of rounding ties, so a libm that differs
# by an ulp cannot change it
margin = min(abs((32767 * f(2 * math.pi * n / N)) % 1 - 0.5)
             for n in range(N) for f in (math.cos, math.sin))
check(margin > 1e-6, "twiddle rounding margin %g" % margin)

# report word
word = report_word(17, 5, 300, 6, 0x80000000, (-2, 1000))
check(word == (1 << 60) | (5 << 57) | (300 << 48) | (6 << 45) | (0x1000 << 32) | (0xFFFE << 16) | 1000,
      "report packing")
check(report_fields(word) == {"occasion": 1, "user": 5, "delay": 300, "kernel": 6,
                              "magnitude": 0x1000, "gain_re": -2, "gain_im": 1000}, "report fields")

# taper
cfg = Config(taper_len=2)
cfg.taper[0] = 65535
cfg.taper[1] = 2048
samples = [(-2048, 2047)] + [(100, -3)] * 510 + [(2047, -2048)]
words = taper_symbol(samples, cfg)
check(unpack(words[0]) == (-32767, 32752), "taper at full scale")
check(unpack(words[1]) == (50, -1) and unpack(words[510]) == (50, -1), "taper second entry")
check(unpack(words[2]) == (1600, -48), "taper skips middle")
check(unpack(words[511]) == (32752, -32767), "taper end")

# transform against the DFT
print("DFT from", "numpy" if numpy is not None else "pure Python")
generator = random.Random(11)
values = [(generator.randint(-200, 200), generator.randint(-200, 200)) for _ in range(N)]
exact = dft(values)

# every stage rounds each product once (variance 1/12 per part) and an error
# made in stage s reaches 2**(8-s) outputs' cones, so without scaling the
# output error rms is about sqrt(511/12); twiddles at 32767 add 9 * 2**-15
# of the output
fixed = transform(load_bitrev(values), 0x000)
largest = max(max(abs(re), abs(im)) for re, im in fixed)
expected_rms = math.sqrt(511 / 12) + 9 * largest / 32768 / 3
worst, rms = errors(fixed, exact)
print("unscaled: largest part %d, error max %.2f rms %.2f (bound rms %.2f, max %.2f)"
      % (largest, worst, rms, 1.5 * expected_rms, 5 * expected_rms))
check(rms < 1.5 * expected_rms and worst < 5 * expected_rms, "unscaled transform accuracy")

fixed = transform(load_bitrev(values), 0x1FF)
worst, rms = errors(fixed, [value / N for value in exact])
print("scaled: error max %.2f rms %.2f (bound one LSB per stage)" % (worst, rms))
check(worst <= 9, "scaled transform accuracy")

inverse_exact = dft(values, inverse=True)
fixed = transform(load_bitrev(values), 0x000, inverse=True)
worst, rms = errors(fixed, inverse_exact)
print("unscaled inverse: error max %.2f rms %.2f" % (worst, rms))
check(rms < 1.5 * expected_rms and worst < 5 * expected_rms, "unscaled inverse accuracy")

spectrum = transform(load_bitrev(values), 0x000)
back = transform(load_bitrev(spectrum), 0x1FF, inverse=True)
worst = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(back, values))
print("forward then inverse: error max %d LSB" % worst)
check(worst <= 3, "forward then inverse")

# three users
sequence = ranging_sequence(1)
users = [(37, 600 * cmath.exp(0.7j)), (190, 300 * cmath.exp(-2.1j)), (411, 150 * cmath.exp(2.9j))]
stream = user_samples(sequence, users, prefix_len=32, noise=8.0, seed=5)
for taps in (1, 2, 3):
    cfg = example_config(taps, 1)
    cfg.max_users = 4
    words = taper_symbol(stream[32:], cfg)
    reports, info = process_symbol(words, cfg, 9, trace=True)
    fields = [report_fields(word) for word in reports]
    check([f["delay"] for f in fields] == [37, 190, 411], "delays with %d taps" % taps)
    check([f["user"] for f in fields] == [0, 1, 2], "user numbers with %d taps" % taps)
    check(all(f["occasion"] == 9 and f["kernel"] == 4 for f in fields), "occasion and kernel")
    steps = info["users"]
    check(len(steps) == 4 and not steps[3]["found"], "fourth search below threshold")
    for f, (delay, amplitude) in zip(fields, users):
        estimate = complex(f["gain_re"], f["gain_im"]) / 8
        check(abs(estimate - amplitude) < 0.05 * abs(amplitude), "gain of user at %d" % delay)
    before = steps[0]["magnitudes"][37]
    after = steps[1]["magnitudes"][37]
    check(after * 1000 < before, "cancellation of user 0")
    if taps == 2:
        print("three users, %d taps:" % taps)
        for step in steps:
            m = step["magnitudes"]
            print("  search %d: peak %3d m %10d, m at 37/190/411 = %d / %d / %d%s"
                  % (step["user"], step["peak"], step["peak_magnitude"], m[37], m[190], m[411],
                     "" if step["found"] else " (below threshold %d)" % cfg.threshold))
        for f, (delay, amplitude) in zip(fields, users):
            print("  report delay %d gain %d%+dj, 8 x amplitude %.0f%+.0fj"
                  % (f["delay"], f["gain_re"], f["gain_im"], 8 * amplitude.real, 8 * amplitude.imag))

# ties
check(find_peak([0] * N) == 0, "all zero peak")
m = [0] * N
m[300] = m[10] = 5
check(find_peak(m) == 10, "tie lowest delay")

# a sequence of period 256 leaves the odd bins exactly zero while samples stay below
# 1024, so the last stage gives c[j] == c[j + 256] in one butterfly; period 128 also
# ties j and j + 128 across butterflies
for period, delay, expected in ((256, 100, 100), (256, 300, 44), (128, 200, 72)):
    short = ranging_sequence(7)[:period] * (N // period)
    cfg = example_config(2, 7)
    cfg.reference = reference_from_sequence(short)
    cfg.max_users = 1
    stream = user_samples(short, [(delay, 500 * cmath.exp(0.3j))], prefix_len=0)
    reports, info = process_symbol(taper_symbol(stream, cfg), cfg, 0, trace=True)
    m = info["users"][0]["magnitudes"]
    tied = [d for d in range(N) if m[d] == max(m)]
    print("period %d, delay %d: tied delays %s, reported %d"
          % (period, delay, tied, report_fields(reports[0])["delay"]))
    check(tied == [expected + k * period for k in range(N // period)], "tie set")
    check(report_fields(reports[0])["delay"] == expected, "tie delay")

# front framing
cfg = Config(prefix_len=3, front_en=1)
front = Front(cfg)
symbol = [(n % 2048 - 1024, -n) for n in range(N)]
events = front.feed(1, 1, 9, 9)
events += front.feed(0, 1, 9, 9)
for n in range(2):
    events += front.feed(1, 0, 9, 9)
for i, q in symbol:
    events += front.feed(1, 0, i, q)
check(events == [("symbol", taper_symbol(symbol, cfg))], "front publishes")

front.release()
events = []
for n in range(50 + 3 + N):
    events += front.feed(1, n in (0, 50), 0, 0)
check([e[0] for e in events] == ["framing_error", "symbol"] and front.framing_errors == 1,
      "framing error restarts the capture")

events = []
for n in range(3 + 10):
    events += front.feed(1, n == 0, 0, 0)
check(events == [("overflow",)] and front.overflows == 1, "overflow while held")

front.release()
events = []
for n in range(3 + N):
    events += front.feed(1, n == 0, 0, 0)
check([e[0] for e in events] == ["symbol"] and front.framing_errors == 1, "sop ends the drop")

# register writes
cfg = example_config(3, 1)
writes = cfg.register_writes()
addresses = [address for address, data in writes]
check(len(writes) == len(set(addresses)) == 6 + 7 + 512 + 8 * 4 + 32 + 2, "register write count")
check(all(0 <= data < 1 << 32 for address, data in writes), "register data width")
check((0x1000 + 4 * 5, pack(*cfg.reference[5])) in writes, "reference write")
check((0x0200, 0xF) in writes and (0x0040, 0xA000) in writes, "signed fields")

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all checks passed")
