# Model self-test

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from carrier import (DELAY_MAX, DELAY_MIN, FINGERS, PN_PERIOD, PN_TAPS_I, PN_TAPS_Q, REG_CTRL, REG_FILTER,
                     REG_FINGER, CarrierModel, ModelAmbiguity, PnGenerator, Slot, pn_bits, saturate)
from stimulus import ForwardLink, Path
from top import HADAMARD16, HADAMARD4, VECTORS, cover_energy, decover, transform, walsh


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except CheckFailed as failure:
        print("    rejected as it must be: %s" % failure)
        return
    raise AssertionError("%s accepted a wrong input" % check.__name__)


# PN generators

def check_pn_period(taps):
    generator = PnGenerator(taps, 1)
    bits = []
    for step in range(1, 2 * PN_PERIOD + 1):
        bits.append(generator.bit())
        generator.advance()
        if generator.state == 1 and not generator.hold:
            break
    expect(step == PN_PERIOD, "state 1 returns after %d chips, not %d" % (step, PN_PERIOD))
    expect(sum(bits) == PN_PERIOD // 2, "%d ones in a period" % sum(bits))
    runs = []
    length = 0
    for bit in bits + bits:
        if bit:
            if length:
                runs.append(length)
            length = 0
        else:
            length += 1
    expect(max(runs) == 15, "longest run of zeros is %d, not 15" % max(runs))
    expect(runs.count(15) == 2, "the run of 15 zeros is not unique in a period")


def test_pn_period():
    check_pn_period(PN_TAPS_I)
    check_pn_period(PN_TAPS_Q)


def test_pn_period_rejects_wrong_taps():
    expect_failure(check_pn_period, (0, 1, 7, 8, 9, 13))


def check_pn_recurrence(taps, exponents):
    # lags of the recurrence from the polynomial's inner terms
    lags = [15 - exponent for exponent in exponents if 0 < exponent < 15]
    bits = pn_bits(taps, 1, PN_PERIOD)
    held = next(n for n in range(PN_PERIOD) if bits[n:n + 15] == [0] * 15)
    sequence = bits[:held] + bits[held + 1:]
    for n in range(15, len(sequence)):
        value = sequence[n - 15]
        for lag in lags:
            value ^= sequence[n - lag]
        expect(value == sequence[n], "recurrence broken at chip %d" % n)


# exponents of the air interface's short-PN polynomials
PN_POLYNOMIAL_I = (15, 13, 9, 8, 7, 5, 0)
PN_POLYNOMIAL_Q = (15, 12, 11, 10, 6, 5, 4, 3, 0)


def test_pn_recurrence():
    # every chip follows the air-interface recurrences, except the inserted zero
    check_pn_recurrence(PN_TAPS_I, PN_POLYNOMIAL_I)
    check_pn_recurrence(PN_TAPS_Q, PN_POLYNOMIAL_Q)


def test_pn_recurrence_rejects_reciprocal():
    expect_failure(check_pn_recurrence, (0, 3, 4, 5, 9, 10, 11, 12), PN_POLYNOMIAL_Q)


# Walsh-Hadamard transform and covers

def test_wht_orthogonality():
    product = HADAMARD16 @ HADAMARD16.T
    expect((product == 16 * np.eye(16, dtype=np.int64)).all(), "H16 rows are not orthogonal")
    for k in range(64):
        for n in range(64):
            expect(walsh(k, n) == HADAMARD4[k >> 4][n >> 4] * HADAMARD16[k & 15][n & 15], "W64 is not H4 x H16")


def test_wht_matches_direct_sum():
    rng = np.random.default_rng(5)
    chips = [tuple(int(v) for v in pair) for pair in rng.integers(-128, 128, (2048, 2))]
    spectrum_i, spectrum_q = transform(chips)
    for vector in (0, 17, 127):
        for b in range(16):
            direct_i = sum(walsh(b, j) * chips[16 * vector + j][0] for j in range(16))
            direct_q = sum(walsh(b, j) * chips[16 * vector + j][1] for j in range(16))
            expect((spectrum_i[vector, b], spectrum_q[vector, b]) == (direct_i, direct_q), "transform mismatch")


def preamble_chips(mac, length, amplitude=40, noise=0, seed=1):
    rng = np.random.default_rng(seed)
    chips = []
    for n in range(2048):
        value = amplitude * walsh(mac, n % 64) if n < length else 0
        chips.append((int(value + rng.integers(-noise, noise + 1)) if noise else int(value),
                      int(rng.integers(-noise, noise + 1)) if noise else 0))
    return chips


def check_detection(chips, mac, length_code):
    spectrum = transform(chips)
    energies = [cover_energy(spectrum, candidate, length_code)[-1] for candidate in range(64)]
    best = int(np.argmax(energies))
    expect(best == mac, "strongest cover is MAC %d, not %d" % (best, mac))
    others = max(energy for candidate, energy in enumerate(energies) if candidate != mac)
    expect(energies[mac] > 16 * max(others, 1), "preamble energy %d is not clear of %d" % (energies[mac], others))


def test_clean_preamble_detected():
    for mac, length_code in ((5, 0), (37, 2), (63, 4)):
        check_detection(preamble_chips(mac, 64 << length_code, noise=6), mac, length_code)
    expected = ((64 << 0) * 40 >> 4) ** 2
    measured = cover_energy(transform(preamble_chips(5, 64)), 5, 0)[-1]
    expect(measured == expected, "clean energy %d, expected %d" % (measured, expected))


def test_wrong_preamble_rejected():
    expect_failure(check_detection, preamble_chips(6, 256, noise=6), 5, 2)


def test_decover_symbols():
    rng = np.random.default_rng(9)
    symbols = rng.integers(-8, 8, (VECTORS, 16, 2))
    chips = []
    for vector in range(VECTORS):
        values = symbols[vector].T @ HADAMARD16
        chips += [(int(values[0, j]), int(values[1, j])) for j in range(16)]
    words = decover(transform(chips), 0)
    expect(len(words) == 8 * (VECTORS - 4), "word count")
    first = words[0]
    vector = 4
    expect(first & 0xFF == symbols[vector, 0, 0] & 0xFF and (first >> 8) & 0xFF == symbols[vector, 0, 1] & 0xFF,
           "symbol 0 packing")
    expect((first >> 16) & 0xFF == symbols[vector, 1, 0] & 0xFF, "symbol 1 packing")


# partition

def test_finger_register_clamp():
    model = CarrierModel()
    model.write(REG_FINGER + 0, 0 << 16 | 1)
    model.write(REG_FINGER + 1, 511 << 16 | 1)
    model.write(REG_FINGER + FINGERS - 1, 300 << 16 | 1)
    model.write(REG_FINGER + FINGERS, 300 << 16 | 1)
    expect(model.read(REG_FINGER + 0) == DELAY_MIN << 16 | 1, "delay 0 is not held to 1")
    expect(model.read(REG_FINGER + 1) == DELAY_MAX << 16 | 1, "delay 511 is not held to 506")
    expect(model.read(REG_FINGER + FINGERS - 1) == 300 << 16 | 1, "last finger does not take a write")
    expect(model.read(REG_FINGER + FINGERS) == 0, "finger at FINGERS does not read 0")
    expect(model.read(REG_FINGER + 2) == 0x10000, "finger reset value")


def test_slot_packing():
    slot = Slot(0, 0)
    slot.chips = [(c & 0x7F, -(c & 0x3F)) for c in range(2048)]
    word = slot.words()[1]
    expect(word & 0xFFFF == (4 | ((-4) & 0xFF) << 8), "lane 0 of word 1")
    expect((word >> 48) & 0xFF == 7, "lane 3 I of word 1")


def estimate_after(pilot, estimate, shift):
    model = CarrierModel()
    model.chan_shift = shift
    finger = model.fingers[0]
    finger.enable = True
    finger.h = [estimate[0:2], estimate[2:4]]
    finger.pilot = [pilot[0:2], pilot[2:4]]
    model._update_fingers()
    return [value for pair in finger.h for value in pair]


def check_estimate(pilot, estimate, shift, expected):
    result = estimate_after(list(pilot), list(estimate), shift)
    expect(result == expected, "estimate %s, expected %s" % (result, expected))


def test_estimate_saturates():
    check_estimate((45000, -45000, 40000, 100), (0, 0, 32767, 0), 0, [32767, -32768, 32767, 100])
    check_estimate((65535, -65536, 65535, 1000), (30000, -30000, -32768, 900), 2, [32767, -32768, -8193, 925])


def test_estimate_wrap_rejected():
    expect_failure(check_estimate, (45000, 0, 0, 0), (0, 0, 0, 0), 0, [45000 - 65536, 0, 0, 0])


def delays_after_update(threshold):
    # fingers 0 to 2 see an early-late difference of -700, +700 and 0
    model = CarrierModel()
    model.el_thresh = threshold
    model.track_enable = True
    for k, error in enumerate((-700, 700, 0)):
        finger = model.fingers[k]
        finger.enable = True
        finger.delay = 100
        finger.early[0][0] = max(error, 0)
        finger.late[0][0] = max(-error, 0)
    model._update_fingers()
    return [finger.delay for finger in model.fingers[:3]]


def check_delays_kept(threshold):
    delays = delays_after_update(threshold)
    expect(delays == [100, 100, 100], "EL_THRESH %d moved the delays to %s" % (threshold, delays))


def test_zero_threshold_never_steps():
    check_delays_kept(0)
    expect(delays_after_update(1) == [101, 99, 100], "EL_THRESH 1 steps %s" % delays_after_update(1))


def test_nonzero_threshold_steps():
    expect_failure(check_delays_kept, 1)


def combined_chips(shift, chips=400):
    # one finger with fixed weights (3, -2) on a constant sample, before the first channel update
    start = 600
    model = CarrierModel()
    model.write(REG_FILTER, shift << 8)
    model.write(REG_FINGER, 5 << 16 | 1)
    model.write(REG_CTRL, 1)
    model.fingers[0].h = [[3 * 64, -2 * 64], [0, 0]]
    model.run([(7, -3, 0, 0)] * (start + 2 * chips + 508 + 2), [(start, 2)])
    return model.unfinished.chips[:chips]


def check_rounding(shift, half_step):
    bits_i = pn_bits(PN_TAPS_I, 1, 400)
    bits_q = pn_bits(PN_TAPS_Q, 1, 400)
    for chip, (value_i, value_q) in enumerate(combined_chips(shift)):
        sign_i = 1 - 2 * bits_i[chip]
        sign_q = 1 - 2 * bits_q[chip]
        y_i = 7 * sign_i - 3 * sign_q
        y_q = -3 * sign_i - 7 * sign_q
        z_i = 3 * y_i - 2 * y_q
        z_q = 3 * y_q + 2 * y_i
        expected = (saturate((z_i + half_step) >> shift, 8), saturate((z_q + half_step) >> shift, 8))
        expect((value_i, value_q) == expected, "COMB_SHIFT %d chip %d: %s, expected %s"
               % (shift, chip, (value_i, value_q), expected))


def test_combined_rounding():
    for shift in (0, 1, 2, 3, 7):
        check_rounding(shift, 1 << (shift - 1) if shift else 0)


def test_rounding_without_half_step_rejected():
    expect_failure(check_rounding, 2, 0)


def strobe_run(strobes, count):
    model = CarrierModel()
    samples = [(0, 0, 0, 0)] * count
    model.write(REG_CTRL, 1)
    model.run(samples, strobes)
    return model


def test_strobe_rules():
    # early, missing, then a would-be early strobe replaced by an on-time one
    start = 600
    early = start + 3000
    on_time = early + 2 * 4096
    model = strobe_run([(100, 1), (start, 2), (early, 1), (on_time - 296, 1), (on_time, 1)], on_time + 600)
    expect(model.strobe_early == 1, "early strobes %d" % model.strobe_early)
    expect(model.strobe_missing == 1, "missing strobes %d" % model.strobe_missing)
    expect([slot.start for slot in model.slots] == [early, early + 4096], "slot starts")
    expect([slot.sram for slot in model.slots] == [0, 1], "ping-pong order")
    idle = strobe_run([(100, 1), (4000, 1)], 6000)
    expect(not idle.pn_locked and not idle.slots, "ordinary strobes alone started the engine")


def test_undecided_strobe_rejected():
    # a strobe that arrives as the pending one is reached has no specified outcome
    start = 600
    try:
        strobe_run([(start, 2), (start + 4096, 1), (start + 4096 + 507, 1)], start + 2 * 4096 + 600)
    except ModelAmbiguity as failure:
        print("    rejected as it must be: %s" % failure)
        return
    raise AssertionError("the undecided strobe was accepted")


def check_link(pn_init_receiver):
    """One clean slot through the partition and the covers: the transmitted MAC must win."""
    mac = 44
    start = 40
    link = ForwardLink(start, [start], [[Path(20, 0.9)], [Path(21, 0.6j)]], packets={start + 4096: (mac, 3)},
                       amplitude=25, noise=0, seed=3)
    count = start + 2 * 4096 + 508 + 16
    rows = [tuple(int(v) for v in row) for row in link.samples(count)]
    model = CarrierModel()
    model.write(REG_FILTER, 1 | 8 << 8)
    model.write(REG_FINGER + 0, 20 << 16 | 1)
    model.write(REG_FINGER + 1, 21 << 16 | 1)
    model.write(REG_CTRL, 1)
    model.pn_init_i, model.pn_init_q = pn_init_receiver
    model.run(rows, [(start, 2), (start + 4096, 1)])
    expect(len(model.slots) == 2, "%d slots announced" % len(model.slots))
    check_detection(model.slots[1].chips, mac, 3)


def test_link_detects_preamble():
    check_link((1, 1))


def test_link_rejects_wrong_pn():
    expect_failure(check_link, (0x1234, 0x0777))


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        print("%-40s" % name, flush=True)
        try:
            function()
        except Exception as failure:
            failed += 1
            print("    FAIL %s: %s" % (type(failure).__name__, failure), flush=True)
        else:
            print("    pass", flush=True)
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
