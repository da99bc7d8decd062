# Top model

import numpy as np

from carrier import SLOT_CHIPS, wrap

VECTORS = SLOT_CHIPS // 16
LEN_CODES = 5
HYP_ENTRIES = 64
ID_VALUE = 0x44454D01

# register byte addresses
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_FIFO_LEVEL = 0x010
ADDR_DET_COUNT = 0x020
ADDR_DROP_COUNT = 0x030
ADDR_THRESH = 0x040
ADDR_ENERGY = 0x060
ADDR_HYP_COUNT = 0x070
ADDR_HYP = 0x200
ADDR_CARRIER = 0x800


def walsh(index, position):
    return 1 - 2 * (bin(index & position).count("1") & 1)


HADAMARD16 = np.array([[walsh(b, j) for j in range(16)] for b in range(16)], dtype=np.int64)
HADAMARD4 = [[walsh(a, i) for i in range(4)] for a in range(4)]


def carrier_address(carrier, word):
    return ADDR_CARRIER + 0x100 * carrier + 4 * word


def preamble_length(length_code):
    return 64 << length_code


def transform(chips):
    """16-point Walsh-Hadamard transform of every vector of a slot: (I, Q) arrays of shape (128, 16)."""
    values = np.array(chips, dtype=np.int64).reshape(VECTORS, 16, 2)
    spectrum_i = values[:, :, 0] @ HADAMARD16.T
    spectrum_q = values[:, :, 1] @ HADAMARD16.T
    return spectrum_i, spectrum_q


def cover_energy(spectrum, mac, length_code):
    """Energy after every vector of a preamble cover pass; the last one is compared."""
    spectrum_i, spectrum_q = spectrum
    code = mac & 15
    row = HADAMARD4[mac >> 4]
    sum_i = 0
    sum_q = 0
    energies = []
    for vector in range(preamble_length(length_code) // 16):
        sign = row[vector & 3]
        sum_i = wrap(sum_i + sign * int(spectrum_i[vector, code]), 19)
        sum_q = wrap(sum_q + sign * int(spectrum_q[vector, code]), 19)
        energies.append(((sum_i >> 4) ** 2 + (sum_q >> 4) ** 2) & 0xFFFFFFF)
    return energies


def decover(spectrum, length_code):
    spectrum_i, spectrum_q = spectrum
    words = []
    for vector in range(preamble_length(length_code) // 16, VECTORS):
        symbols = [(int(spectrum_i[vector, b]) >> 4, int(spectrum_q[vector, b]) >> 4) for b in range(16)]
        for pair in range(8):
            even_i, even_q = symbols[2 * pair]
            odd_i, odd_q = symbols[2 * pair + 1]
            words.append((even_i & 0xFF) | (even_q & 0xFF) << 8 | (odd_i & 0xFF) << 16 | (odd_q & 0xFF) << 24)
    return words


def header_word(carrier, entry, mac, length_code, sequence):
    return carrier | entry << 2 | mac << 8 | length_code << 14 | (sequence & 0xFF) << 24


def status_word(data_words, carrier, aborted=False):
    return (data_words & 0xFFFF) | carrier << 16 | int(aborted) << 31


class Entry:
    def __init__(self, index, mac=0, length_code=0, enable=False):
        self.index = index
        self.mac = mac
        self.length_code = length_code
        self.enable = enable

    def value(self):
        return self.mac | self.length_code << 8 | int(self.enable) << 31

    def tested(self):
        return self.enable and self.length_code < LEN_CODES


class Test:
    def __init__(self, carrier, sequence, slot, entry, energy, detected):
        self.carrier = carrier
        self.sequence = sequence
        self.slot = slot
        self.entry = entry
        self.energy = energy
        self.detected = detected


class Packet:
    def __init__(self, carrier, sequence, slot, entry, words):
        self.carrier = carrier
        self.sequence = sequence
        self.slot = slot
        self.entry = entry
        self.header = header_word(carrier, entry.index, entry.mac, entry.length_code, sequence)
        self.data = words
        self.status = status_word(len(words), carrier)
        self.dropped = False

    def stream(self):
        """(last flag, word) pairs as they leave the decoder stream."""
        return [(0, self.header)] + [(0, word) for word in self.data] + [(1, self.status)]


class TopModel:
    def __init__(self, carriers):
        self.carriers = carriers
        self.run = False
        self.thresholds = [0] * LEN_CODES
        self.table = [Entry(index) for index in range(HYP_ENTRIES)]
        self.det_count = [0] * 4
        self.drop_count = [0] * 4
        self.energy = [0] * 4
        self.hyp_count = [0] * 4
        self.packets = []

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.run = bool(data & 1)
        elif ADDR_THRESH <= address < ADDR_THRESH + 4 * LEN_CODES:
            self.thresholds[(address - ADDR_THRESH) // 4] = data & 0xFFFFFFF
        elif ADDR_HYP <= address < ADDR_HYP + 4 * HYP_ENTRIES:
            entry = self.table[(address - ADDR_HYP) // 4]
            entry.mac = data & 0x3F
            entry.length_code = (data >> 8) & 0x7
            entry.enable = bool(data >> 31)
        elif address >= ADDR_CARRIER:
            carrier = (address - ADDR_CARRIER) >> 8
            self.carriers[carrier].write(((address - ADDR_CARRIER) & 0xFF) >> 2, data)

    def read(self, address, fifo_level=0):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return int(self.run)
        if address == ADDR_FIFO_LEVEL:
            return fifo_level
        for base, values, mask in ((ADDR_DET_COUNT, self.det_count, 0xFFFF),
                                   (ADDR_DROP_COUNT, self.drop_count, 0xFFFF),
                                   (ADDR_ENERGY, self.energy, 0xFFFFFFF),
                                   (ADDR_HYP_COUNT, self.hyp_count, 0xFFFF)):
            if base <= address < base + 16:
                return values[(address - base) // 4] & mask
        if ADDR_THRESH <= address < ADDR_THRESH + 4 * LEN_CODES:
            return self.thresholds[(address - ADDR_THRESH) // 4]
        if ADDR_HYP <= address < ADDR_HYP + 4 * HYP_ENTRIES:
            return self.table[(address - ADDR_HYP) // 4].value()
        if address >= ADDR_CARRIER:
            carrier = (address - ADDR_CARRIER) >> 8
            return self.carriers[carrier].read(((address - ADDR_CARRIER) & 0xFF) >> 2)
        return 0

    def test_slot(self, carrier, sequence, slot):
        """Hypothesis tests of one announced slot, in increasing entry index; the first detection ends them."""
        spectrum = transform(slot.chips)
        results = []
        for entry in self.table:
            if not entry.tested():
                continue
            energy = cover_energy(spectrum, entry.mac, entry.length_code)[-1]
            detected = energy >= self.thresholds[entry.length_code]
            test = Test(carrier, sequence, slot, entry, energy, detected)
            results.append(test)
            self.hyp_count[carrier] += 1
            self.energy[carrier] = energy
            if detected:
                self.det_count[carrier] += 1
                packet = Packet(carrier, sequence, slot, entry, decover(spectrum, entry.length_code))
                self.packets.append(packet)
                break
        return results
