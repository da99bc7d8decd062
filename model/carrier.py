# Carrier partition model

# rake fingers of a partition, as FINGERS in demod_pkg
FINGERS = 6

RING_DEPTH = 512
LAG = 508
SLOT_CHIPS = 2048
SLOT_WORDS = 512
DELAY_MIN = 1
DELAY_MAX = 506
PILOT_END_CHIPS = (559, 1583)

PN_PERIOD = 32768
PN_TAPS_I = (0, 5, 7, 8, 9, 13)
PN_TAPS_Q = (0, 3, 4, 5, 6, 10, 11, 12)
PN_HOLD_STATE = 0x4000

# register word addresses
REG_CTRL = 0x00
REG_PN_INIT_I = 0x01
REG_PN_INIT_Q = 0x02
REG_FILTER = 0x03
REG_EL_THRESH = 0x04
REG_STATUS = 0x05
REG_SMP_OVERRUNS = 0x08
REG_LATE_RELEASES = 0x09
REG_STROBE_EARLY = 0x0A
REG_STROBE_MISSING = 0x0B
REG_SLOTS_DONE = 0x0C
REG_FINGER = 0x10
REG_CHAN = 0x20


class ModelAmbiguity(Exception):
    """The stimulus puts two events so close that the specification does not fix their order."""


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def is_pilot_chip(chip):
    return 464 <= chip <= 559 or 1488 <= chip <= 1583


class PnGenerator:
    def __init__(self, taps, state=1):
        self.mask = sum(1 << tap for tap in taps)
        self.load(state)

    def load(self, state):
        self.state = state & 0x7FFF
        self.hold = False

    def bit(self):
        return self.state & 1

    def advance(self):
        # hold one chip at 15'h4000 to insert the fifteenth zero
        if self.state == PN_HOLD_STATE and not self.hold:
            self.hold = True
            return
        feedback = bin(self.state & self.mask).count("1") & 1
        self.state = (feedback << 14) | (self.state >> 1)
        self.hold = False


def pn_bits(taps, init, length=PN_PERIOD):
    generator = PnGenerator(taps, init)
    bits = []
    for _ in range(length):
        bits.append(generator.bit())
        generator.advance()
    return bits


class Finger:
    __slots__ = ("enable", "delay", "h", "loop", "pilot", "early", "late")

    def __init__(self):
        self.enable = False
        self.delay = DELAY_MIN
        self.h = [[0, 0], [0, 0]]
        self.loop = 0
        self.clear_sums()

    def clear_sums(self):
        self.pilot = [[0, 0], [0, 0]]
        self.early = [[0, 0], [0, 0]]
        self.late = [[0, 0], [0, 0]]


class Slot:
    def __init__(self, sram, start):
        self.sram = sram
        self.start = start
        self.last = None
        self.chips = []
        self.index = None

    def words(self):
        packed = []
        for word in range(SLOT_WORDS):
            value = 0
            for lane in range(4):
                chip_i, chip_q = self.chips[4 * word + lane]
                value |= (chip_i & 0xFF) << (16 * lane)
                value |= (chip_q & 0xFF) << (16 * lane + 8)
            packed.append(value)
        return packed

    def word_due(self, word):
        # position of the pass that completes the word
        return self.start + 2 * (4 * word + 3)


class CarrierModel:
    def __init__(self, fingers=FINGERS):
        self.finger_count = fingers
        self.fingers = [Finger() for _ in range(fingers)]
        self.enable_slots = False
        self.track_enable = False
        self.pn_init_i = 1
        self.pn_init_q = 1
        self.chan_shift = 2
        self.comb_shift = 8
        self.el_thresh = 0x1000
        self.pn_locked = False
        self.next_sram = 0
        self.owned = [False, False]
        self.announce_order = []
        self.smp_overruns = 0
        self.late_releases = 0
        self.strobe_early = 0
        self.strobe_missing = 0
        self.slots_done = 0
        self.slots = []
        self.discarded = []
        self.unfinished = None
        self.passes = 0
        self.trace = []
        self.limit_pushes = [[0, 0] for _ in range(fingers)]
        self.combined_saturations = 0
        self.combined_chips = 0

    # configuration writes
    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.enable_slots = bool(data & 1)
            self.track_enable = bool(data & 2)
        elif address == REG_PN_INIT_I:
            self.pn_init_i = data & 0x7FFF
        elif address == REG_PN_INIT_Q:
            self.pn_init_q = data & 0x7FFF
        elif address == REG_FILTER:
            self.chan_shift = data & 0x7
            self.comb_shift = (data >> 8) & 0x1F
        elif address == REG_EL_THRESH:
            self.el_thresh = data & 0xFFFFF
        elif REG_FINGER <= address < REG_FINGER + 16:
            index = address - REG_FINGER
            if index < self.finger_count:
                finger = self.fingers[index]
                finger.enable = bool(data & 1)
                finger.delay = min(max((data >> 16) & 0x1FF, DELAY_MIN), DELAY_MAX)

    def read(self, address):
        address &= 0xFF
        if address == REG_CTRL:
            return int(self.enable_slots) | int(self.track_enable) << 1
        if address == REG_PN_INIT_I:
            return self.pn_init_i
        if address == REG_PN_INIT_Q:
            return self.pn_init_q
        if address == REG_FILTER:
            return self.chan_shift | self.comb_shift << 8
        if address == REG_EL_THRESH:
            return self.el_thresh
        if address == REG_STATUS:
            return (int(self.pn_locked) | self.next_sram << 1
                    | int(self.owned[0]) << 2 | int(self.owned[1]) << 3)
        counters = {
            REG_SMP_OVERRUNS: self.smp_overruns,
            REG_LATE_RELEASES: self.late_releases,
            REG_STROBE_EARLY: self.strobe_early,
            REG_STROBE_MISSING: self.strobe_missing,
            REG_SLOTS_DONE: self.slots_done,
        }
        if address in counters:
            return counters[address] & 0xFFFF
        if REG_FINGER <= address < REG_FINGER + 16:
            index = address - REG_FINGER
            if index >= self.finger_count:
                return 0
            finger = self.fingers[index]
            return int(finger.enable) | finger.delay << 16
        if REG_CHAN <= address < REG_CHAN + 32:
            index = (address - REG_CHAN) >> 1
            antenna = (address - REG_CHAN) & 1
            if index >= self.finger_count:
                return 0
            h_i, h_q = self.fingers[index].h[antenna]
            return (h_i & 0xFFFF) | (h_q & 0xFFFF) << 16
        return 0

    # ownership of the slot SRAMs
    def release(self):
        for sram in self.announce_order:
            if self.owned[sram]:
                self.owned[sram] = False
                self.announce_order.remove(sram)
                return sram
        return None

    def _announce(self, slot):
        slot.index = len(self.slots)
        self.slots.append(slot)
        self.owned[slot.sram] = True
        self.announce_order.append(slot.sram)
        self.next_sram = slot.sram ^ 1
        self.slots_done += 1

    @staticmethod
    def _first_pass(strobes, count, every_strobe_pn):
        # idle until 512 samples and a PN-period boundary
        pending = None
        for index, (boundary, width) in enumerate(strobes):
            if pending is not None and (pending[1] >= 2 or every_strobe_pn):
                ready = max(RING_DEPTH, pending[0])
                if abs(ready - boundary) <= 4:
                    raise ModelAmbiguity("strobe at %d meets the engine start" % boundary)
                if ready < boundary:
                    return pending, index
            pending = (boundary, width)
        if pending is not None and (pending[1] >= 2 or every_strobe_pn):
            if max(RING_DEPTH, pending[0]) <= count:
                return pending, len(strobes)
        return None, len(strobes)

    def run(self, samples, strobes, mid_writes=(), every_strobe_pn=False):
        count = len(samples)
        strobes = list(strobes)
        for earlier, later in zip(strobes, strobes[1:]):
            if later[0] <= earlier[0]:
                raise ValueError("strobes must come in increasing sample order")
        mid_writes = sorted(mid_writes, key=lambda write: write[0])
        generator_i = PnGenerator(PN_TAPS_I, self.pn_init_i)
        generator_q = PnGenerator(PN_TAPS_Q, self.pn_init_q)

        first, strobe_index = self._first_pass(strobes, count, every_strobe_pn)
        if first is None:
            return self.slots
        position = first[0]
        chip = 0
        load_pn = True
        pending = None
        write_index = 0
        slot = None
        fingers = self.fingers

        while position + LAG < count:
            # apply writes that arrived before this pass
            while write_index < len(mid_writes) and mid_writes[write_index][0] < position + LAG:
                _, address, data = mid_writes[write_index]
                self.write(address, data)
                write_index += 1

            if load_pn:
                generator_i.load(self.pn_init_i)
                generator_q.load(self.pn_init_q)
                self.pn_locked = True
            if chip == 0:
                slot = Slot(self.next_sram, position) if self.enable_slots else None

            sign_i = 1 - 2 * generator_i.bit()
            sign_q = 1 - 2 * generator_q.bit()
            pilot = is_pilot_chip(chip)
            sum_i = 0
            sum_q = 0

            # despread and combine
            for finger in fingers:
                if not finger.enable:
                    continue
                tap = position + finger.delay
                on_time = samples[tap]
                for antenna in (0, 1):
                    x_i = on_time[2 * antenna]
                    x_q = on_time[2 * antenna + 1]
                    y_i = x_i * sign_i + x_q * sign_q
                    y_q = x_q * sign_i - x_i * sign_q
                    h_i, h_q = finger.h[antenna]
                    w_i = h_i >> 6
                    w_q = h_q >> 6
                    sum_i += w_i * y_i + w_q * y_q
                    sum_q += w_i * y_q - w_q * y_i
                    if pilot:
                        accumulator = finger.pilot[antenna]
                        accumulator[0] = wrap(accumulator[0] + y_i, 17)
                        accumulator[1] = wrap(accumulator[1] + y_q, 17)
                if pilot:
                    for offset, sums in ((-1, finger.early), (1, finger.late)):
                        sample = samples[tap + offset]
                        for antenna in (0, 1):
                            x_i = sample[2 * antenna]
                            x_q = sample[2 * antenna + 1]
                            accumulator = sums[antenna]
                            accumulator[0] = wrap(accumulator[0] + x_i * sign_i + x_q * sign_q, 17)
                            accumulator[1] = wrap(accumulator[1] + x_q * sign_i - x_i * sign_q, 17)

            # round and saturate
            shift = self.comb_shift
            rounding = 1 << (shift - 1) if shift else 0
            sum_i = wrap(sum_i, 32)
            sum_q = wrap(sum_q, 32)
            chip_i = saturate((sum_i + rounding) >> shift, 8)
            chip_q = saturate((sum_q + rounding) >> shift, 8)
            if slot is not None:
                slot.chips.append((chip_i, chip_q))
                self.combined_chips += 1
                if chip_i in (-128, 127) or chip_q in (-128, 127):
                    self.combined_saturations += 1
                if chip == SLOT_CHIPS - 1:
                    slot.last = position
                    self._announce(slot)
                    slot = None

            generator_i.advance()
            generator_q.advance()
            self.passes += 1
            self.trace.append((position, chip))

            if chip in PILOT_END_CHIPS:
                self._update_fingers()

            # strobes seen by the end of the pass
            while strobe_index < len(strobes) and strobes[strobe_index][0] <= position + LAG + 1:
                if pending is not None and pending[0] <= position + 6:
                    raise ModelAmbiguity("strobe at %d replaces one that is being reached"
                                         % strobes[strobe_index][0])
                pending = strobes[strobe_index]
                strobe_index += 1
                if pending[0] <= position:
                    raise ValueError("strobe at %d arrives behind the engine" % pending[0])

            # choose the next position
            candidate = position + 2
            if pending is not None and pending[0] <= candidate:
                for boundary, _ in strobes[strobe_index:]:
                    if boundary <= position + LAG + 8:
                        raise ModelAmbiguity("strobe at %d arrives as %d is reached"
                                             % (boundary, pending[0]))
                if chip < SLOT_CHIPS - 1:
                    self.strobe_early += 1
                    if slot is not None:
                        self.discarded.append(slot)
                slot = None
                position = pending[0]
                chip = 0
                load_pn = pending[1] >= 2 or every_strobe_pn
                pending = None
            else:
                position = candidate
                load_pn = False
                if chip == SLOT_CHIPS - 1:
                    chip = 0
                    self.strobe_missing += 1
                else:
                    chip += 1

        self.unfinished = slot
        return self.slots

    def _update_fingers(self):
        threshold = self.el_thresh
        for index, finger in enumerate(self.fingers):
            if finger.enable:
                # channel estimate
                for antenna in (0, 1):
                    for part in (0, 1):
                        difference = wrap(finger.pilot[antenna][part] - finger.h[antenna][part], 18)
                        finger.h[antenna][part] = saturate(
                            finger.h[antenna][part] + (difference >> self.chan_shift), 16)

                # early-late loop
                early = sum(abs(value) for pair in finger.early for value in pair) & 0x7FFFF
                late = sum(abs(value) for pair in finger.late for value in pair) & 0x7FFFF
                if self.track_enable:
                    finger.loop = saturate(finger.loop + early - late, 24)

                # delay step
                if threshold:
                    step = 0
                    if finger.loop >= threshold:
                        step = -1
                    elif finger.loop <= -threshold:
                        step = 1
                    if step:
                        finger.loop = 0
                        target = finger.delay + step
                        if target < DELAY_MIN:
                            self.limit_pushes[index][0] += 1
                        elif target > DELAY_MAX:
                            self.limit_pushes[index][1] += 1
                        finger.delay = min(max(target, DELAY_MIN), DELAY_MAX)
            finger.clear_sums()
