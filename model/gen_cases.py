# Test case generator

import argparse
import math
import os
import sys
import time

# keep numpy within two threads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from carrier import (FINGERS, LAG, REG_CHAN, REG_CTRL, REG_EL_THRESH, REG_FILTER, REG_FINGER, REG_LATE_RELEASES,
                     REG_PN_INIT_I, REG_PN_INIT_Q, REG_SLOTS_DONE, REG_SMP_OVERRUNS, REG_STATUS,
                     REG_STROBE_EARLY, REG_STROBE_MISSING, CarrierModel, ModelAmbiguity, wrap)
from stimulus import SLOT_SAMPLES, ForwardLink, Path, pack_samples
from timeline import (DRAIN_CYCLES, MARGIN, READ_CYCLES, FifoRun, PassClock, bench_releases,
                      settle_srams)
from top import (ADDR_CTRL, ADDR_DET_COUNT, ADDR_DROP_COUNT, ADDR_ENERGY, ADDR_FIFO_LEVEL, ADDR_HYP,
                 ADDR_HYP_COUNT, ADDR_ID, ADDR_THRESH, HYP_ENTRIES, LEN_CODES, TopModel, carrier_address,
                 cover_energy, preamble_length, transform)

ENABLE = 1
TRACK = 2
SLOT_CYCLES_32 = SLOT_SAMPLES * 32
STALL_CLEARANCE = 2000
ORDER_MARGIN = 100


def log(message):
    print(message, flush=True)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def finger_word(delay, enable=True):
    return int(enable) | delay << 16


def filter_word(chan_shift, comb_shift):
    return chan_shift | comb_shift << 8


def channel(seed, delays):
    """Two antennas, one tap list each; gains fall off with the tap's rank and have random phases."""
    rng = np.random.default_rng(seed)
    antennas = []
    for taps in delays:
        paths = []
        for rank, delay in enumerate(taps):
            magnitude = (0.85, 0.55, 0.4)[rank] * rng.uniform(0.85, 1.15)
            paths.append(Path(delay, magnitude * np.exp(2j * np.pi * rng.uniform())))
        antennas.append(paths)
    return antennas


def regular_strobes(pn_start, count, first_width=2, before=0):
    strobes = [(pn_start - SLOT_SAMPLES * k, 1) for k in range(before, 0, -1)]
    strobes.append((pn_start, first_width))
    boundary = pn_start + SLOT_SAMPLES
    while boundary <= count:
        strobes.append((boundary, 1))
        boundary += SLOT_SAMPLES
    return strobes


def sample_rows(link, count):
    samples = link.samples(count)
    return samples, [tuple(int(value) for value in row) for row in samples]


def check_mid_writes(model, writes):
    # keep writes away from chip 0, the channel updates and the slot end
    sensitive = {0, 559, 1583, 2047}
    for index, address, _ in writes:
        for position, chip in model.trace:
            if abs(position + LAG - index) <= 6 and chip in sensitive:
                raise ModelAmbiguity("write at sample %d to 0x%02x meets chip %d" % (index, address, chip))


def combined_level(model):
    chips = [chip for slot in model.slots for chip in slot.chips[560:]]
    if not chips:
        return 0.0, 0.0
    values = np.array(chips, dtype=float)
    saturated = model.combined_saturations / max(model.combined_chips, 1)
    return float(np.sqrt((values ** 2).mean())), saturated


CARRIER_CHECKS = [REG_CTRL, REG_PN_INIT_I, REG_PN_INIT_Q, REG_FILTER, REG_EL_THRESH, REG_STATUS,
                  REG_SMP_OVERRUNS, REG_LATE_RELEASES, REG_STROBE_EARLY, REG_STROBE_MISSING, REG_SLOTS_DONE]


def carrier_check_addresses(extra=()):
    addresses = list(CARRIER_CHECKS)
    # one finger beyond FINGERS, which reads 0
    addresses += [REG_FINGER + k for k in range(FINGERS + 1)]
    addresses += [REG_CHAN + k for k in range(2 * FINGERS + 2)]
    return addresses + list(extra)


class CarrierCase:
    def __init__(self, name, link, count, strobes, regs, mid=(), interval=32, delay=0, hold=0, extra_checks=()):
        self.name = name
        self.link = link
        self.count = count
        self.strobes = [strobe for strobe in strobes if 0 < strobe[0] <= count]
        self.regs = regs
        self.mid = sorted(mid)
        self.interval = interval
        self.delay = delay
        self.hold = hold
        self.extra_checks = extra_checks


class WatchedModel(CarrierModel):
    """The partition model, also keeping what every finger saw at each channel update."""

    def __init__(self, fingers):
        super().__init__(fingers)
        self.updates = []

    def _update_fingers(self):
        seen = []
        for finger in self.fingers:
            # estimates before the 16-bit saturation
            wanted = []
            for antenna in (0, 1):
                for part in (0, 1):
                    difference = wrap(finger.pilot[antenna][part] - finger.h[antenna][part], 18)
                    wanted.append(finger.h[antenna][part] + (difference >> self.chan_shift))
            early = sum(abs(value) for pair in finger.early for value in pair) & 0x7FFFF
            late = sum(abs(value) for pair in finger.late for value in pair) & 0x7FFFF
            seen.append({"enable": finger.enable, "wanted": wanted, "error": early - late, "loop": finger.loop})
        super()._update_fingers()
        self.updates.append((self.trace[-1][1], seen))


def run_carrier_case(case, every_strobe_pn=False):
    samples, rows = sample_rows(case.link, case.count)
    model = WatchedModel(FINGERS)
    for address, data in case.regs:
        model.write(address, data)
    model.run(rows, case.strobes, case.mid, every_strobe_pn)
    return samples, model


def write_carrier_case(root, case):
    started = time.time()
    samples, model = run_carrier_case(case)
    check_mid_writes(model, case.mid)
    clock = PassClock(case.interval, FINGERS)
    reads, releases = bench_releases(model, clock, case.delay, case.hold)
    check_time = (case.count - 1) * case.interval + DRAIN_CYCLES
    for slot in model.slots:
        if clock.announce(slot) > check_time - 1000:
            raise ModelAmbiguity("slot %d is announced too close to the checks" % slot.index)
    for release in releases:
        if release > check_time - 5000:
            raise ModelAmbiguity("a slot is released less than 5,000 cycles before the checks")
    settle_srams(model, clock, case.count, releases, check_time, reads)
    checks = [(address, model.read(address)) for address in carrier_check_addresses(case.extra_checks)]

    folder = os.path.join(root, "carrier", case.name)
    os.makedirs(folder, exist_ok=True)
    meta = [case.count, case.interval, len(case.strobes), len(case.regs), len(model.slots), len(checks),
            len(case.mid), case.delay, case.hold]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    write_hex(os.path.join(folder, "samples.hex"), pack_samples(samples), 8)
    write_hex(os.path.join(folder, "strobes.hex"), [width << 28 | index for index, width in case.strobes], 8)
    write_hex(os.path.join(folder, "regs.hex"), [address << 32 | data for address, data in case.regs], 16)
    write_hex(os.path.join(folder, "mid.hex"),
              [index << 64 | address << 32 | data for index, address, data in case.mid], 24)
    write_hex(os.path.join(folder, "slots.hex"), [word for slot in model.slots for word in slot.words()], 16)
    write_hex(os.path.join(folder, "checks.hex"), [address << 32 | data for address, data in checks], 16)

    level, saturated = combined_level(model)
    log("  carrier/%-9s %6d samples, %d slots, early %d, missing %d, late %d, chip rms %.1f, "
        "saturated %.2f%%, %.1f s" % (case.name, case.count, len(model.slots), model.strobe_early,
                                        model.strobe_missing, model.late_releases, level, 100 * saturated,
                                        time.time() - started))
    return model


# partition cases

BASIC_DELAYS = ([37, 44, 95], [38, 130])
BASIC_FINGERS = [37, 38, 44, 130, 45, 94]
CARRIER_FILTER = filter_word(2, 7)


def basic_regs(fingers=BASIC_FINGERS, ctrl=ENABLE | TRACK):
    regs = [(REG_FILTER, CARRIER_FILTER)]
    regs += [(REG_FINGER + k, finger_word(delay)) for k, delay in enumerate(fingers)]
    regs.append((REG_CTRL, ctrl))
    return regs


def two_slot_count(pn_start):
    return pn_start + SLOT_SAMPLES + 2 * 2047 + LAG + 16


def case_basic():
    pn_start = 600
    count = two_slot_count(pn_start)
    link = ForwardLink(pn_start, [pn_start], channel(11, BASIC_DELAYS), amplitude=25, noise=5, seed=101)
    return CarrierCase("basic", link, count, regular_strobes(pn_start, count), basic_regs())


def case_limits():
    pn_start = 600
    count = two_slot_count(pn_start)
    link = ForwardLink(pn_start, [pn_start], channel(12, ([0, 250, 507], [0, 507])), amplitude=25, noise=5,
                       seed=102)
    regs = [(REG_FILTER, CARRIER_FILTER), (REG_EL_THRESH, 0x800)]
    settings = [(1, True), (506, True), (2, True), (505, True), (0, True), (511, True)]
    regs += [(REG_FINGER + k, finger_word(delay, enable)) for k, (delay, enable) in enumerate(settings)]
    regs.append((REG_FINGER + FINGERS, finger_word(100)))
    regs.append((REG_FINGER + 13, finger_word(100)))
    regs.append((REG_CTRL, ENABLE | TRACK))
    return CarrierCase("limits", link, count, regular_strobes(pn_start, count), regs,
                       extra_checks=[REG_FINGER + 13, REG_CHAN + 26])


def case_strobes():
    pn_start = 700
    early = pn_start + 3400
    missing = early + SLOT_SAMPLES
    replaced = missing + 3800
    on_time = missing + SLOT_SAMPLES
    count = on_time + LAG + 16
    link = ForwardLink(pn_start, [pn_start, early, missing, on_time], channel(13, BASIC_DELAYS), amplitude=20,
                       noise=4, seed=103)
    strobes = [(pn_start, 2), (early, 1), (replaced, 1), (on_time, 1)]
    return CarrierCase("strobes", link, count, strobes, basic_regs())


def release_case(name, hold, seed):
    pn_start = 600
    delay = SLOT_CYCLES_32 - 256
    clock = PassClock(32, FINGERS)
    last_announce = clock.end(pn_start + 2 * SLOT_SAMPLES + 2 * 2047) + 8
    finish = last_announce + 1 + delay + READ_CYCLES + hold + 10000
    count = math.ceil((finish - DRAIN_CYCLES) / 32)
    link = ForwardLink(pn_start, [pn_start], channel(seed, BASIC_DELAYS), amplitude=20, noise=4, seed=seed + 90)
    return CarrierCase(name, link, count, regular_strobes(pn_start, count), basic_regs(), delay=delay, hold=hold)


def case_pn_period():
    pn_start = 2 * SLOT_SAMPLES + 300
    count = two_slot_count(pn_start)
    link = ForwardLink(pn_start, [pn_start], channel(15, BASIC_DELAYS), pn_init=(0x2C4B, 0x0E71), amplitude=25,
                       noise=5, seed=105)
    regs = [(REG_PN_INIT_I, 0x2C4B), (REG_PN_INIT_Q, 0x0E71)] + basic_regs()
    return CarrierCase("pn_period", link, count, regular_strobes(pn_start, count, before=2), regs)


def case_enable():
    pn_start = 600
    count = two_slot_count(pn_start)
    link = ForwardLink(pn_start, [pn_start], channel(16, BASIC_DELAYS), amplitude=25, noise=5, seed=106)
    joining = FINGERS - 1
    leaving = FINGERS - 2
    regs = basic_regs(ctrl=TRACK)
    regs[1 + joining] = (REG_FINGER + joining, finger_word(BASIC_FINGERS[joining], False))
    slot1 = pn_start + SLOT_SAMPLES

    # the last finger joins inside the first burst, the one before it leaves in the second slot
    mid = [(pn_start + 2 * 500 + LAG - 1, REG_FINGER + joining, finger_word(BASIC_FINGERS[joining])),
           (pn_start + 2000, REG_CTRL, ENABLE | TRACK),
           (slot1 + 2 * 1200 + LAG, REG_FINGER + leaving, finger_word(BASIC_FINGERS[leaving], False)),
           (slot1 + 2600, REG_CTRL, TRACK)]
    return CarrierCase("enable", link, count, regular_strobes(pn_start, count), regs, mid=mid)


def show_pn_period(case, model):
    # a partition that restarted the PN at every strobe must give other slots
    _, other = run_carrier_case(case, every_strobe_pn=True)
    if len(other.slots) == len(model.slots):
        raise AssertionError("restarting the PN at every strobe gives the same slot count")
    reference = model.slots[-1].words()
    for slot in other.slots:
        if slot.start == model.slots[-1].start:
            differing = sum(a != b for a, b in zip(reference, slot.words()))
            log("    PN restart at every strobe: %d slots instead of %d, %d of 512 words differ in the slot at "
                "sample %d" % (len(other.slots), len(model.slots), differing, slot.start))
            if differing < 256:
                raise AssertionError("restarting the PN at every strobe changes too few words")
            return
    raise AssertionError("no comparable slot")


CHAN_DELAYS = (60, 200)
CHAN_FINGERS = [60, 200, 61, 199, 59, 201]
CHAN_DISCARDS = 4
CHAN_DISCARD_CHIP = 558
CHAN_IDLE = (2, 3, 5)
CHAN_PN_INIT = (0x7FFF, 0x7FFF)


def case_chan():
    pn_start = 600
    starts = [pn_start + 2 * CHAN_DISCARD_CHIP * n for n in range(CHAN_DISCARDS + 1)]
    count = starts[-1] + 2 * 700 + LAG + 16

    # two paths 70 chips apart with opposite phases, swapped between the antennas
    ahead = np.exp(0.25j * np.pi)
    behind = -ahead
    antennas = [[Path(CHAN_DELAYS[0], ahead), Path(CHAN_DELAYS[1], behind)],
                [Path(CHAN_DELAYS[0], behind), Path(CHAN_DELAYS[1], ahead)]]
    link = ForwardLink(pn_start, starts, antennas, pn_init=CHAN_PN_INIT, amplitude=90, noise=1, seed=108)
    regs = [(REG_PN_INIT_I, CHAN_PN_INIT[0]), (REG_PN_INIT_Q, CHAN_PN_INIT[1]), (REG_FILTER, filter_word(0, 8)),
            (REG_EL_THRESH, 0)]
    regs += [(REG_FINGER + k, finger_word(delay, k not in CHAN_IDLE)) for k, delay in enumerate(CHAN_FINGERS)]
    regs.append((REG_CTRL, ENABLE | TRACK))

    # every early strobe discards the slot inside its first pilot burst, so the sums carry over
    strobes = [(pn_start, 2)] + [(start, 1) for start in starts[1:]]
    return CarrierCase("chan", link, count, strobes, regs)


def show_chan(model):
    # the carried-over pilot sums drive both path fingers into the 16-bit limits, each lane both ways
    if len(model.updates) != 1:
        raise AssertionError("the chan case has %d channel updates, not one" % len(model.updates))
    _, seen = model.updates[0]
    for k, signs in ((0, (1, 1, -1, -1)), (1, (-1, -1, 1, 1))):
        wanted = seen[k]["wanted"]
        read = [value for pair in model.fingers[k].h for value in pair]
        log("    finger %d estimates before saturation %s, read as %s" % (k, wanted, read))
        for sign, value, estimate in zip(signs, wanted, read):
            if sign * value <= 32767 or estimate != (32767 if sign > 0 else -32768):
                raise AssertionError("finger %d does not saturate every lane of its estimate" % k)

    # EL_THRESH 0 keeps loops of either sign where they are
    loops = [finger.loop for finger in model.fingers if finger.enable]
    log("    loops after the update with EL_THRESH 0: %s" % loops)
    if not (min(loops) < 0 < max(loops)):
        raise AssertionError("the chan case needs loops of both signs")
    if any(finger.delay != delay for finger, delay in zip(model.fingers, CHAN_FINGERS)):
        raise AssertionError("a delay moved with EL_THRESH 0")
    if any(model.fingers[k].h != [[0, 0], [0, 0]] for k in CHAN_IDLE):
        raise AssertionError("a disabled finger has an estimate")


SHIFT_PLAN = [(560, 2), (1000, 1), (1250, 0), (1700, 3), (1900, 31)]
SHIFT_CHAN = 3
SHIFT_QUIT_CHIP = 1530
SHIFT_QUIT_FINGER = 0
SHIFT_IDLE = (1, 4)


def case_shifts():
    pn_start = 600
    count = pn_start + 2 * 2047 + LAG + 16
    link = ForwardLink(pn_start, [pn_start], channel(18, BASIC_DELAYS), amplitude=8, noise=2, seed=109)
    regs = [(REG_FILTER, filter_word(SHIFT_CHAN, SHIFT_PLAN[0][1])), (REG_EL_THRESH, 1)]
    regs += [(REG_FINGER + k, finger_word(delay, k not in SHIFT_IDLE)) for k, delay in enumerate(BASIC_FINGERS)]
    regs.append((REG_CTRL, ENABLE | TRACK))

    # a new COMB_SHIFT from each planned chip, and one finger leaves inside the second pilot burst
    mid = [(pn_start + 2 * chip + LAG - 1, REG_FILTER, filter_word(SHIFT_CHAN, shift))
           for chip, shift in SHIFT_PLAN[1:]]
    mid.append((pn_start + 2 * SHIFT_QUIT_CHIP + LAG - 1, REG_FINGER + SHIFT_QUIT_FINGER,
                finger_word(BASIC_FINGERS[SHIFT_QUIT_FINGER], False)))
    return CarrierCase("shifts", link, count, [(pn_start, 2)], regs, mid=mid)


def show_shifts(model):
    if len(model.slots) != 1:
        raise AssertionError("the shifts case announces %d slots, not one" % len(model.slots))
    chips = model.slots[0].chips

    # every shift needs chips that neither saturate nor round to 0
    ends = [chip for chip, _ in SHIFT_PLAN[1:]] + [len(chips)]
    for (first, shift), end in zip(SHIFT_PLAN, ends):
        values = [value for chip in chips[first:end] for value in chip]
        inside = sum(1 for value in values if value not in (0, -128, 127))
        log("    COMB_SHIFT %2d over chips %4d to %4d: %d of %d values inside the 8-bit range and not 0"
            % (shift, first, end - 1, inside, len(values)))
        if shift < 24 and inside < 200:
            raise AssertionError("too few chips show the rounding at COMB_SHIFT %d" % shift)
        if shift >= 24 and any(values):
            raise AssertionError("COMB_SHIFT %d leaves nonzero chips" % shift)

    # the finger that left keeps its loop, though its partial sums would step it
    _, seen = model.updates[-1]
    quit_finger = seen[SHIFT_QUIT_FINGER]
    log("    finger %d left inside the burst with an early-late difference of %d"
        % (SHIFT_QUIT_FINGER, quit_finger["error"]))
    if quit_finger["enable"] or abs(quit_finger["loop"] + quit_finger["error"]) < model.el_thresh:
        raise AssertionError("the finger that left would not step if it were updated")


def carrier_cases():
    return [case_basic(), case_limits(), case_strobes(), release_case("release", 0, 14),
            release_case("late", 1000, 17), case_pn_period(), case_enable(), case_chan(), case_shifts()]


def write_carrier_cases(root, names):
    log("partition cases")
    for case in carrier_cases():
        if names and case.name not in names:
            continue
        model = write_carrier_case(root, case)
        if case.name == "limits":
            low = sum(pushes[0] for pushes in model.limit_pushes)
            high = sum(pushes[1] for pushes in model.limit_pushes)
            log("    tracking pushes against delay 1: %d, against delay 506: %d" % (low, high))
            if not (low and high):
                raise AssertionError("the limits case does not push the loop against both limits")
        if case.name == "pn_period":
            show_pn_period(case, model)
        if case.name == "chan":
            show_chan(model)
        if case.name == "shifts":
            show_shifts(model)


# top cases

TOP_DELAYS = [([23, 31, 88], [24, 60]), ([50, 57, 140], [51, 180]), ([12, 19, 70], [13, 45]),
              ([90, 96, 210], [91, 160])]
TOP_PN_INIT = [(0x0001, 0x0001), (0x2B3C, 0x1357), (0x4D11, 0x6A05), (0x1F0F, 0x3333)]
TOP_FILTER = filter_word(1, 8)
TOP_PN_START = 40


def top_fingers(delays):
    taps = sorted(set(delays[0]) | set(delays[1]))
    fingers = list(taps)
    for delay in taps:
        if len(fingers) == FINGERS:
            break
        fingers.append(delay + 1 if delay + 1 not in fingers else delay - 1)
    return fingers[:FINGERS]


class TopCase:
    def __init__(self, name, count, table, packets, interval=32, ready_mode=0, stall=(0, 0), window=(0, 0),
                 offset=8, seed=0, queues=(), lane_energy=False):
        self.name = name
        self.queues = queues
        self.lane_energy = lane_energy
        self.count = count
        self.table = table
        self.packets = packets
        self.interval = interval
        self.ready_mode = ready_mode
        self.stall = stall
        self.window = window
        self.offset = offset
        self.seed = seed


def top_slot_starts(count):
    return [TOP_PN_START + SLOT_SAMPLES * k for k in range(count // SLOT_SAMPLES + 2)]


def top_links(case):
    links = []
    for carrier in range(4):
        packets = {}
        for (slot, packet_carrier), entry in case.packets.items():
            if packet_carrier == carrier:
                mac, length_code = case.table[entry]
                packets[TOP_PN_START + SLOT_SAMPLES * slot] = (mac, length_code)
        links.append(ForwardLink(TOP_PN_START, top_slot_starts(case.count), channel(case.seed + 7 * carrier,
                                 TOP_DELAYS[carrier]), pn_init=TOP_PN_INIT[carrier], packets=packets,
                                 amplitude=25, noise=5, seed=case.seed + 31 * carrier + 1))
    return links


def carrier_setup(carrier):
    words = [(REG_PN_INIT_I, TOP_PN_INIT[carrier][0]), (REG_PN_INIT_Q, TOP_PN_INIT[carrier][1]),
             (REG_FILTER, TOP_FILTER)]
    words += [(REG_FINGER + k, finger_word(delay)) for k, delay in enumerate(top_fingers(TOP_DELAYS[carrier]))]
    words.append((REG_CTRL, ENABLE | TRACK))
    return [(carrier_address(carrier, word), data) for word, data in words]


def choose_thresholds(slots, table, packets):
    """Thresholds halfway (in dB) between the strongest wrong hypothesis and the weakest right one."""
    spectra = {key: transform(slot.chips) for key, slot in slots.items()}
    wrong = [0] * LEN_CODES
    right = [None] * LEN_CODES
    for (slot_index, carrier), spectrum in spectra.items():
        # entries after the wanted one are never tested on that slot
        wanted = packets.get((slot_index, carrier))
        tested = table if wanted is None else table[:wanted + 1]
        for index, (mac, length_code) in enumerate(tested):
            energy = cover_energy(spectrum, mac, length_code)[-1]
            if index == wanted:
                right[length_code] = energy if right[length_code] is None else min(right[length_code], energy)
            else:
                wrong[length_code] = max(wrong[length_code], energy)
    thresholds = []
    for length_code in range(LEN_CODES):
        if right[length_code] is None:
            thresholds.append(0xFFFFFFF)
            continue
        ratio = right[length_code] / max(wrong[length_code], 1)
        log("    LEN %d: weakest preamble %d, strongest other hypothesis %d, ratio %.1f"
            % (length_code, right[length_code], wrong[length_code], ratio))
        if ratio < 8:
            raise AssertionError("LEN %d hypotheses are not separated well enough" % length_code)
        thresholds.append(int(math.sqrt(right[length_code] * max(wrong[length_code], 1))))
    return thresholds


def top_timing(case, top, models, tests, clocks):
    """Announce, detection and release cycles; drops from the coarse FIFO model, cross-checked under skews."""
    announce = {}
    for carrier, model in enumerate(models):
        for slot in model.slots:
            announce[carrier, slot.index] = clocks[carrier].announce(slot)

    ends = {}
    detections = []
    next_announce = {}
    for (carrier, index), results in tests.items():
        cycle = announce[carrier, index] + 12
        for test in results:
            cycle += 4 * preamble_length(test.entry.length_code) // 16
        ends[carrier, index] = cycle
        following = announce.get((carrier, index + 1))
        if following is not None and following < cycle + MARGIN:
            raise ModelAmbiguity("carrier %d slot %d is announced while its tests run" % (carrier, index + 1))
    for packet in top.packets:
        detections.append((ends[packet.carrier, packet.sequence], packet.carrier, packet))
        next_announce[packet] = announce.get((packet.carrier, packet.sequence + 1))

    stall_start, stall_length = case.stall
    if case.ready_mode == 2:
        for edge in (stall_start, stall_start + stall_length):
            if any(abs(edge - cycle) < STALL_CLEARANCE for cycle in announce.values()):
                raise ModelAmbiguity("a stall edge is too close to an announcement")
    end_time = 3 * case.offset + (case.count - 1) * case.interval + DRAIN_CYCLES

    # the nominal run first, then decover rate, latency, carrier skew and stall edges varied
    variants = [(1.0, 0, 0, 0), (0.5, 0, 0, 0), (1.0, 300, 0, 0), (0.7, 60, 40, 0), (1.0, 60, -40, 0)]
    if case.ready_mode == 2:
        variants += [(1.0, 0, 0, -MARGIN), (1.0, 0, 0, MARGIN)]
    outcomes = []
    for rate, latency, skew, shift in variants:
        fifo = FifoRun(case.ready_mode, stall_start + shift, stall_length, rate, latency, skew)
        drops, done = fifo.run(detections, next_announce, end_time)
        outcomes.append((drops, done, fifo))
    for drops, _, _ in outcomes[1:]:
        if set(map(id, drops)) != set(map(id, outcomes[0][0])):
            raise ModelAmbiguity("drops depend on timing the specification leaves free")
    drops, done, fifo = outcomes[0]
    for packet in top.packets:
        if packet not in drops and packet not in done:
            raise ModelAmbiguity("packet of carrier %d is not finished before the checks" % packet.carrier)
    if fifo.level:
        raise ModelAmbiguity("the FIFO is not empty at the checks")

    # A drop is surely aborted after its header if it was open long before its announcement in every variant,
    # and surely never started if it was never opened.
    aborted = set()
    unstarted = set()
    for packet in drops:
        if all(variant_drops[packet][0] == "aborted" and variant_fifo.opened[packet] < next_announce[packet] - MARGIN
               for variant_drops, _, variant_fifo in outcomes):
            aborted.add(packet)
        if all(packet not in variant_fifo.opened for _, _, variant_fifo in outcomes):
            unstarted.add(packet)

    releases = {}
    for key, results in tests.items():
        packet = next((packet for packet in top.packets
                       if (packet.carrier, packet.sequence) == key), None)
        if packet is None:
            releases[key] = ends[key] + 4
        elif packet in drops:
            releases[key] = drops[packet][1] + 4
        else:
            releases[key] = done[packet] + 4
    return announce, ends, drops, aborted, unstarted, releases, end_time, fifo


def packet_order(top, ends):
    """Packets in detection order, and whether neighbours are detected far enough apart to fix that order."""
    ordered = sorted(top.packets, key=lambda packet: (ends[packet.carrier, packet.sequence], packet.carrier))
    times = [ends[packet.carrier, packet.sequence] for packet in ordered]
    fixed = len(ordered) > 1 and all(later - earlier >= ORDER_MARGIN for earlier, later in zip(times, times[1:]))
    return ordered, fixed


def show_queues(case, fifo):
    # each planned pair must meet: the first carrier enqueues while the second waits, both in the same slot
    met = {(packet.sequence, packet.carrier, waiting.carrier) for packet, waiting in fifo.queued_behind
           if packet.sequence == waiting.sequence}
    for slot_index, carrier, waiting in sorted(met):
        log("    slot %d: carrier %d joins the packet queue behind carrier %d" % (slot_index, carrier, waiting))
    missing = [pair for pair in case.queues if pair not in met]
    if missing:
        raise AssertionError("planned queue pairs (slot, carrier, waiting) not met: %s" % missing)


def lane_bit_energy(test):
    # the same final energy with bit 0 of the I part of the MAC's Walsh output forced high
    spectrum_i, spectrum_q = transform(test.slot.chips)
    forced = spectrum_i.copy()
    forced[:, test.entry.mac & 15] |= 1
    return cover_energy((forced, spectrum_q), test.entry.mac, test.entry.length_code)[-1]


def show_lane_energy(models, tests):
    # bank 1 ends a carrier on MAC 12, and its ENERGY check sees the lowest bit of that Walsh output
    seen = False
    for carrier in (1, 3):
        last = tests[carrier, models[carrier].slots[-1].index][-1]
        if last.entry.mac != 12:
            continue
        forced = lane_bit_energy(last)
        log("    carrier %d ends on entry %d (MAC 12): ENERGY %d, %d with bit 0 of X[12].I high"
            % (carrier, last.entry.index, last.energy, forced))
        seen = seen or forced != last.energy
    if not seen:
        raise AssertionError("no ENERGY check of bank 1 depends on bit 0 of X[12].I")


def check_window(case, announce, ends, detections_at):
    start_sample, length = case.window
    if not length:
        return
    start = start_sample * case.interval
    for carrier in range(4):
        busy = [(announce[key], ends[key]) for key in announce if key[0] == carrier]
        if not any(begin < start - MARGIN and finish > start + length + MARGIN for begin, finish in busy):
            raise ModelAmbiguity("carrier %d has no hypotheses pending over the whole window" % carrier)
    for cycle in detections_at:
        if start - MARGIN < cycle < start + length + MARGIN:
            raise ModelAmbiguity("a detection falls in the performance window")


def write_top_case(root, case):
    started = time.time()
    models = [CarrierModel(FINGERS) for _ in range(4)]
    top = TopModel(models)
    regs = []
    for carrier in range(4):
        regs += carrier_setup(carrier)
    for address, data in regs:
        top.write(address, data)

    links = top_links(case)
    sample_sets = []
    for carrier in range(4):
        samples, rows = sample_rows(links[carrier], case.count)
        sample_sets.append(samples)
        models[carrier].run(rows, regular_strobes(TOP_PN_START, case.count))

    # thresholds from the energies of every table entry on every slot
    slots = {(slot.index, carrier): slot for carrier, model in enumerate(models) for slot in model.slots}
    thresholds = choose_thresholds(slots, case.table, case.packets)
    top_regs = [(ADDR_THRESH + 4 * n, value) for n, value in enumerate(thresholds)]
    top_regs += [(ADDR_HYP + 4 * index, mac | length_code << 8 | 1 << 31)
                 for index, (mac, length_code) in enumerate(case.table)]
    top_regs.append((ADDR_CTRL, 1))
    for address, data in top_regs:
        top.write(address, data)
    regs += top_regs

    tests = {}
    for carrier, model in enumerate(models):
        for slot in model.slots:
            tests[carrier, slot.index] = top.test_slot(carrier, slot.index, slot)
    for (slot_index, carrier), entry in case.packets.items():
        found = [packet for packet in top.packets if (packet.sequence, packet.carrier) == (slot_index, carrier)]
        if not found or found[0].entry.index != entry:
            raise AssertionError("carrier %d slot %d does not detect entry %d" % (carrier, slot_index, entry))
    if len(top.packets) != len(case.packets):
        raise AssertionError("unexpected detections")

    clocks = [PassClock(case.interval, FINGERS, carrier * case.offset) for carrier in range(4)]
    announce, ends, drops, aborted, unstarted, releases, end_time, fifo = top_timing(case, top, models, tests,
                                                                                    clocks)
    check_window(case, announce, ends, [ends[packet.carrier, packet.sequence] for packet in top.packets])
    for packet in drops:
        top.drop_count[packet.carrier] += 1
        packet.dropped = True
    for carrier, model in enumerate(models):
        carrier_releases = [releases[carrier, slot.index] for slot in model.slots]
        settle_srams(model, clocks[carrier], case.count, carrier_releases, end_time)
        if model.late_releases:
            raise ModelAmbiguity("carrier %d releases late at the top" % carrier)

    addresses = [ADDR_ID, ADDR_CTRL, ADDR_FIFO_LEVEL]
    for base in (ADDR_DET_COUNT, ADDR_DROP_COUNT, ADDR_ENERGY, ADDR_HYP_COUNT):
        addresses += [base + 4 * carrier for carrier in range(4)]
    addresses += [ADDR_THRESH + 4 * n for n in range(LEN_CODES)]
    addresses += [ADDR_HYP, ADDR_HYP + 4 * (len(case.table) - 1)]
    for carrier in range(4):
        addresses += [carrier_address(carrier, word) for word in carrier_check_addresses()]
    checks = [(address, top.read(address)) for address in addresses]

    # flag each dropped packet on its header line, and whether it is surely aborted or surely never started
    ordered, fixed = packet_order(top, ends)
    stream = []
    for packet in ordered:
        flags = int(packet in drops) << 33 | int(packet in aborted) << 34 | int(packet in unstarted) << 35
        stream += [flags * (index == 0) | last << 32 | word for index, (last, word) in enumerate(packet.stream())]
    if case.queues:
        show_queues(case, fifo)
    if case.lane_energy:
        show_lane_energy(models, tests)

    folder = os.path.join(root, "top", case.name)
    os.makedirs(folder, exist_ok=True)
    strobe_sets = [regular_strobes(TOP_PN_START, case.count) for _ in range(4)]
    meta = [case.count, case.interval, len(strobe_sets[0]), len(regs), len(stream), len(checks), case.ready_mode,
            case.stall[0], case.stall[1], case.window[0], case.window[1], case.offset, int(fixed)]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    for carrier in range(4):
        write_hex(os.path.join(folder, "samples_%d.hex" % carrier), pack_samples(sample_sets[carrier]), 8)
        write_hex(os.path.join(folder, "strobes_%d.hex" % carrier),
                  [width << 28 | index for index, width in strobe_sets[carrier]], 8)
    write_hex(os.path.join(folder, "regs.hex"), [address << 32 | data for address, data in regs], 16)
    write_hex(os.path.join(folder, "packets.hex"), stream, 9)
    write_hex(os.path.join(folder, "checks.hex"), [address << 32 | data for address, data in checks], 16)

    levels = [combined_level(model) for model in models]
    log("  top/%-9s %6d samples a carrier, slots %s, packets %d, dropped %s (%d aborted, %d unstarted), order %s, "
        "hypotheses %s, FIFO peak %d, chip rms %s, saturated %s%%, %.1f s"
        % (case.name, case.count, [len(model.slots) for model in models], len(top.packets), top.drop_count,
           len(aborted), len(unstarted), "fixed" if fixed else "free", top.hyp_count, fifo.highest,
           "/".join("%.0f" % level for level, _ in levels),
           "/".join("%.1f" % (100 * saturated) for _, saturated in levels), time.time() - started))
    return top


def slot_announce_sample(slot_index):
    return TOP_PN_START + SLOT_SAMPLES * slot_index + 2 * 2047 + LAG


def distinct_table(seed, length_codes):
    macs = np.random.default_rng(seed).permutation(HYP_ENTRIES)[:len(length_codes)]
    return [(int(mac), length_code) for mac, length_code in zip(macs, length_codes)]


def place_mac(table, index, mac):
    """Give an entry a MAC index, moving its own to the entry that had that one, so that MACs stay distinct."""
    macs = [entry_mac for entry_mac, _ in table]
    if mac in macs:
        other = macs.index(mac)
        table[other] = (table[index][0], table[other][1])
    table[index] = (mac, table[index][1])


def case_workload():
    interval = 48
    offset = 12
    window_cycles = 10240
    window_start = slot_announce_sample(0) + 30
    count = window_start + window_cycles // interval + 60
    table = distinct_table(201, [4] * HYP_ENTRIES)

    # end the table on MAC 12, whose energy carriers 1 and 3 report
    place_mac(table, HYP_ENTRIES - 1, 12)
    packets = {(0, 0): 58, (0, 2): 61}
    return TopCase("workload", count, table, packets, interval=interval, window=(window_start, window_cycles),
                   offset=offset, seed=200, lane_energy=True)


# Stall entries by index: slot 2 of carriers 0, 1, 3 and 2, a filler, slot 0 of carriers 3 to 0, slot 1 of carriers
# 0 and 2, slot 1 of carriers 1 and 3.
STALL_LENGTHS = [0, 4, 3, 4, 1, 4, 4, 4, 4, 2, 3, 4]
STALL_PACKETS = {(2, 0): 0, (2, 1): 1, (2, 3): 2, (2, 2): 3, (0, 3): 5, (0, 2): 6, (0, 1): 7, (0, 0): 8,
                 (1, 0): 9, (1, 2): 10, (1, 1): 11, (1, 3): 11}
STALL_OFFSET = 126


def case_stall():
    count = slot_announce_sample(2) + 16
    table = distinct_table(301, STALL_LENGTHS)
    place_mac(table, STALL_PACKETS[2, 1], 12)

    # stall from between the first two slots to after the third slot's detections
    announce = [slot_announce_sample(slot) * 32 for slot in range(3)]
    stall_start = (announce[0] + announce[1]) // 2
    stall_end = announce[2] + 3 * STALL_OFFSET + 2 * STALL_CLEARANCE

    # Detections at least 126 cycles apart queue three packets behind an open one in each slot. Slot 0 queues
    # carriers 2, 1 and 0 behind 3. Slot 1 queues 2, 1 and 3 behind 0; carrier 1 is dropped before it starts,
    # the stall aborts 2 after its header, and 3 is dropped after that. Slot 2 queues 1, 3 and 2 behind 0.
    queues = [(0, 1, 2), (0, 0, 2), (0, 0, 1), (1, 1, 2), (1, 3, 2), (1, 3, 1), (2, 3, 1), (2, 2, 1), (2, 2, 3)]
    return TopCase("stall", count, table, STALL_PACKETS, ready_mode=2, stall=(stall_start, stall_end - stall_start),
                   offset=STALL_OFFSET, seed=300, queues=queues, lane_energy=True)


def case_ready():
    count = slot_announce_sample(1) + 16
    table = distinct_table(401, [4, 0, 4, 0, 1, 4, 0, 2, 0, 0, 0, 0, 3, 1, 2, 4])
    packets = {(0, 0): 2, (0, 1): 5, (1, 0): 8, (1, 1): 9, (1, 2): 10, (1, 3): 11}
    return TopCase("ready", count, table, packets, ready_mode=1, seed=400)


def top_cases():
    return [case_workload(), case_stall(), case_ready()]


def write_top_cases(root, names):
    log("top cases")
    for case in top_cases():
        if names and case.name not in names:
            continue
        write_top_case(root, case)


def main():
    parser = argparse.ArgumentParser(description="Write the partition and top test cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="*", default=[], help="case names to write")
    arguments = parser.parse_args()
    started = time.time()
    root = os.path.normpath(arguments.out)
    write_carrier_cases(root, arguments.only)
    write_top_cases(root, arguments.only)
    log("cases written to %s in %.1f s" % (root, time.time() - started))


if __name__ == "__main__":
    main()
