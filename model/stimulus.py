# Forward-link stimulus

import numpy as np

from carrier import PN_PERIOD, PN_TAPS_I, PN_TAPS_Q, SLOT_CHIPS, is_pilot_chip, pn_bits

SLOT_SAMPLES = 2 * SLOT_CHIPS


def walsh(index, position):
    return 1 - 2 * (bin(index & position).count("1") & 1)


HADAMARD16 = np.array([[walsh(b, j) for j in range(16)] for b in range(16)], dtype=np.int64)


class Path:
    def __init__(self, delay, gain):
        self.delay = delay
        self.gain = complex(gain)


class ForwardLink:
    """One carrier as transmitted and received on two antennas.

    pn_start is the sample at which the short-PN period begins (chip 0, state PN_INIT). slot_starts lists the
    transmitted slot starts in samples; before the first and after the last, slots repeat every 4,096 samples.
    packets maps a slot start to (MAC index, LEN code).
    """

    def __init__(self, pn_start, slot_starts, antennas, pn_init=(1, 1), packets=None,
                 amplitude=20.0, noise=4.0, seed=1):
        self.pn_start = pn_start
        self.slot_starts = sorted(slot_starts)
        for start in self.slot_starts:
            if (start - pn_start) % 2:
                raise ValueError("slot start %d is not on a chip of the PN period" % start)
        self.antennas = antennas
        self.pn_init = pn_init
        self.packets = dict(packets or {})
        self.amplitude = amplitude
        self.noise = noise
        self.seed = seed

    def _slot_of(self, sample):
        starts = self.slot_starts
        if sample < starts[0]:
            periods = (starts[0] - sample + SLOT_SAMPLES - 1) // SLOT_SAMPLES
            start = starts[0] - periods * SLOT_SAMPLES
        else:
            index = int(np.searchsorted(starts, sample, side="right")) - 1
            start = starts[index]
        start += (sample - start) // SLOT_SAMPLES * SLOT_SAMPLES
        return start, (sample - start) // 2

    def chips(self, first, count, rng):
        """Complex baseband chips first .. first + count - 1, counted from the PN-period start."""
        bits_i = np.array(pn_bits(PN_TAPS_I, self.pn_init[0]), dtype=np.int64)
        bits_q = np.array(pn_bits(PN_TAPS_Q, self.pn_init[1]), dtype=np.int64)
        numbers = np.arange(first, first + count)
        spread = (1 - 2 * bits_i[numbers % PN_PERIOD]) + 1j * (1 - 2 * bits_q[numbers % PN_PERIOD])

        starts = np.empty(count, dtype=np.int64)
        offsets = np.empty(count, dtype=np.int64)
        for k, number in enumerate(numbers):
            starts[k], offsets[k] = self._slot_of(self.pn_start + 2 * int(number))

        # data covered by 16-ary Walsh, one QPSK symbol a code
        vector_keys = numbers - (offsets % 16)
        keys, inverse = np.unique(vector_keys, return_inverse=True)
        level = self.amplitude / (4 * np.sqrt(2))
        symbols = level * ((1 - 2 * rng.integers(0, 2, (len(keys), 16)))
                           + 1j * (1 - 2 * rng.integers(0, 2, (len(keys), 16))))
        data = (symbols @ HADAMARD16)[inverse, offsets % 16]

        values = data.astype(complex)
        for k in range(count):
            offset = int(offsets[k])
            if is_pilot_chip(offset):
                values[k] = self.amplitude
                continue
            packet = self.packets.get(int(starts[k]))
            if packet is not None:
                mac, length_code = packet
                if offset < 64 << length_code:
                    values[k] = self.amplitude * walsh(mac, offset % 64)
        return values * spread

    def samples(self, count):
        """Received 8-bit samples 0 .. count - 1 as an array of (ant0 I, ant0 Q, ant1 I, ant1 Q)."""
        rng = np.random.default_rng(self.seed)
        longest = max(path.delay for paths in self.antennas for path in paths)
        first_chip = (0 - longest - self.pn_start) // 2 - 1
        last_chip = (count - self.pn_start) // 2 + 2
        chips = self.chips(first_chip, last_chip - first_chip + 1, rng)

        # two samples a chip, the odd one halfway between chips
        oversampled = np.empty(2 * len(chips) - 1, dtype=complex)
        oversampled[0::2] = chips
        oversampled[1::2] = (chips[:-1] + chips[1:]) / 2
        origin = self.pn_start + 2 * first_chip

        result = np.empty((count, 4), dtype=np.int64)
        indices = np.arange(count)
        for antenna, paths in enumerate(self.antennas):
            received = np.zeros(count, dtype=complex)
            for path in paths:
                received += path.gain * oversampled[indices - path.delay - origin]
            received += self.noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            result[:, 2 * antenna] = np.clip(np.floor(received.real + 0.5), -128, 127)
            result[:, 2 * antenna + 1] = np.clip(np.floor(received.imag + 0.5), -128, 127)
        return result


def pack_samples(samples):
    words = np.zeros(len(samples), dtype=np.int64)
    for lane in range(4):
        words |= (samples[:, lane] & 0xFF) << (8 * lane)
    return [int(word) for word in words]
