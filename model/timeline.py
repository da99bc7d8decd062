# Cycle estimates for bench and top timing

from carrier import LAG, SLOT_WORDS, ModelAmbiguity

# Events closer than this to a decision point are treated as undecided.
MARGIN = 150
ANNOUNCE_LATENCY = 8
DRAIN_CYCLES = 60000
READ_CYCLES = SLOT_WORDS + 2
FIFO_WORDS = 1024


class PassClock:
    """Cycle at which the pass at a position ends, counted from the cycle of sample 0."""

    def __init__(self, interval, fingers, offset=0):
        self.interval = interval
        self.length = 4 * fingers + 8
        self.offset = offset

    def end(self, position):
        return self.offset + (position + LAG) * self.interval + self.length

    def announce(self, slot):
        return self.end(slot.last) + ANNOUNCE_LATENCY


def bench_releases(model, clock, delay, hold):
    """Read and release times of a partition bench that serves announced slots in order."""
    reads = []
    releases = []
    free = 0
    for slot in model.slots:
        wanted = clock.announce(slot) + 1 + delay
        if abs(wanted - free) < MARGIN and releases:
            raise ModelAmbiguity("slot %d is announced as the bench finishes the previous one" % slot.index)
        start = max(wanted, free)
        end = start + READ_CYCLES
        reads.append((start, end))
        releases.append(end + hold + 1)
        free = end + hold + 2
    return reads, releases


def settle_srams(model, clock, count, releases, check_time, reads=None):
    """Count late releases and set the ownership seen at check_time."""
    attempts = list(model.slots) + list(model.discarded)
    if model.unfinished is not None:
        attempts.append(model.unfinished)
    late = 0
    for attempt in attempts:
        first_due = clock.end(attempt.word_due(0))
        for owner in model.slots:
            if owner is attempt or owner.sram != attempt.sram:
                continue
            announced = clock.announce(owner)
            released = releases[owner.index]
            if not (announced < first_due + MARGIN and released > first_due - MARGIN):
                continue
            if announced > first_due - MARGIN:
                raise ModelAmbiguity("slot %d is announced as the next one starts" % owner.index)
            third = attempt.word_due(2)
            written = len(attempt.chips) > 4 * 2 + 3 and third + LAG < count
            if not written:
                continue
            due = clock.end(third)
            if abs(released - due) < MARGIN:
                raise ModelAmbiguity("release of slot %d meets the third word of the next" % owner.index)
            if released > due:
                late += 1
                if reads is not None and reads[owner.index][1] > due - MARGIN:
                    raise ModelAmbiguity("slot %d is still read when it is overwritten" % owner.index)

    model.late_releases = late
    model.owned = [False, False]
    model.announce_order = []
    for slot in model.slots:
        if abs(releases[slot.index] - check_time) < MARGIN:
            raise ModelAmbiguity("slot %d is released as the checks start" % slot.index)
        if releases[slot.index] > check_time:
            model.owned[slot.sram] = True
            model.announce_order.append(slot.sram)
    return late


class FifoRun:
    """Coarse cycle model of the symbol writer, the elastic FIFO and the decoder stream."""

    def __init__(self, ready_mode, stall_start, stall_length, word_rate=1.0, latency=0, skew=0):
        self.ready_mode = ready_mode
        self.stall_start = stall_start
        self.stall_end = stall_start + stall_length
        self.word_rate = word_rate
        self.latency = latency
        self.skew = skew

    def ready(self, cycle):
        if self.ready_mode == 1:
            return cycle % 4 != 3
        if self.ready_mode == 2:
            return not self.stall_start <= cycle < self.stall_end
        return True

    def run(self, packets, next_announce, end_time):
        """packets: (detect cycle, carrier, packet); next_announce: packet -> cycle of its carrier's next slot."""
        arrivals = sorted(((when + self.latency + self.skew * carrier, carrier, packet)
                           for when, carrier, packet in packets), key=lambda item: (item[0], item[1]))
        drops = {}
        done = {}
        self.opened = {}
        self.queued_behind = []
        queue = []
        level = 0
        highest = 0
        open_packet = None
        written = 0
        budget = 0.0
        cycle = 0
        index = 0
        aborts = sorted((next_announce[packet], id(packet), packet)
                        for _, _, packet in packets if next_announce.get(packet) is not None)
        while cycle < end_time:
            # detections join the queue, behind the ones already waiting
            while index < len(arrivals) and arrivals[index][0] <= cycle:
                packet = arrivals[index][2]
                self.queued_behind += [(packet, waiting) for waiting in queue]
                queue.append(packet)
                index += 1

            # next slot announced before the packet is complete
            for when, _, packet in aborts:
                if when == cycle and packet not in done and packet not in drops:
                    if packet is open_packet and written:
                        drops[packet] = ("aborted", cycle)
                        level += 1
                        open_packet = None
                    elif packet is open_packet:
                        open_packet = None
                        drops[packet] = ("unstarted", cycle)
                    elif packet in queue:
                        queue.remove(packet)
                        drops[packet] = ("unstarted", cycle)

            if level and self.ready(cycle):
                level -= 1

            if open_packet is None and queue:
                open_packet = queue.pop(0)
                self.opened[open_packet] = cycle
                written = 0
                budget = 0.0
            if open_packet is not None:
                budget = min(budget + self.word_rate, 2.0)
                total = len(open_packet.data) + 2
                last = written == total - 1
                if budget >= 1.0 and (level < FIFO_WORDS - 1 or (last and level < FIFO_WORDS)):
                    budget -= 1.0
                    written += 1
                    level += 1
                    if written == total:
                        done[open_packet] = cycle
                        open_packet = None
            highest = max(highest, level)

            # skip idle stretches
            if open_packet is None and not queue and level == 0:
                upcoming = [arrivals[index][0]] if index < len(arrivals) else []
                if not upcoming:
                    break
                cycle = max(cycle + 1, upcoming[0])
                continue
            stuck = (open_packet is None and not queue) or level >= FIFO_WORDS - 1
            if self.ready_mode == 2 and not self.ready(cycle) and stuck:
                marks = [self.stall_end] + [when for when, _, _ in aborts if when > cycle]
                if index < len(arrivals):
                    marks.append(arrivals[index][0])
                cycle = max(cycle + 1, min(marks))
                continue
            cycle += 1
        self.level = level
        self.highest = highest
        return drops, done
