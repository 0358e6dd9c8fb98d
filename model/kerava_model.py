# Kerava-SRT reference model

import argparse
import sys

# Stimulus beat flags
TLAST = 0x01
OCCASION = 0x02
WAIT = 0x04
RESET_INGRESS = 0x08
RESET_CORE = 0x10
END = 0x20
SCHEDULE = 0x40

# Packet types
BLOCK = 1
REGISTERS = 2
INGRESS_TABLE = 3
IDFT_TABLE = 4
CONFIGURATION = (REGISTERS, INGRESS_TABLE, IDFT_TABLE)

# Sizes
UES = 4
PORTS = 4
SLOTS = 16
BINS = 64
HYPOTHESES = 96
TABLE_ENTRIES = 256
TABLE_BEATS = 128
TIMESTAMP_STEP = 352500
REPORT_BEATS = 5
COUNTER_MAX = 0xFFFF

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK25 = (1 << 25) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Passes and hypotheses a lane, by lane count
LANE_PLAN = {1: (3, 32), 2: (2, 24), 3: (1, 32), 4: (1, 24)}

# The header of a cut packet must have reached the parser before the
# ingress reset, so the reset comes at least this many beats into it.
CUT_MIN_POSITION = 6

# A timestamp change must come this many beats after the last header that
# latched one, because that header may still wait behind the FIFO.
TIMESTAMP_MIN_DISTANCE = 16

# A header that waits at the parser holds the 8-entry FIFO, so no more than
# this many beats of its packet, header included, are surely taken before the
# stream stalls.
WAITING_BEATS = 8

# An update runs for at least 49,152 MAC cycles (G = 4), about 17,000
# clk_ingress cycles. The updates that a configuration header waits behind
# are taken as still running while the stream has spent fewer clk_ingress
# cycles than this since they were queued, with 4 a beat (the gaps of a run
# with a seed included) and 64 a reset pulse.
RUNNING_BUDGET = 4096
BEAT_COST = 4
RESET_COST = 64

# Report beat 3 bits [59:42] hold the cycle count, which is not modelled
REPORT_MASK = [MASK64, MASK64, MASK64, MASK64 & ~(((1 << 18) - 1) << 42), MASK64]


# Raised where the reports of a case would depend on timing that the stimulus
# does not fix, or on behaviour that is not defined for the block.
class CaseHazard(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def f21(power):
    if power < 0 or power >= 1 << 47:
        raise ValueError("power %d outside the packed range" % power)
    if power < 1 << 16:
        return power
    exponent = power.bit_length() - 16
    return (exponent << 16) | (power >> exponent)


def lin(packed):
    return (packed & MASK16) << (packed >> 16)


def pack_re(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def unpack_re(word):
    return signed(word, 16), signed(word >> 16, 16)


# Packet builders

def block_header(ue, port, occasion, count):
    return (BLOCK << 60) | (ue << 56) | (port << 54) | ((occasion & MASK16) << 38) | ((count % 512) << 28)


def block_packet(ue, port, occasion, samples):
    words = [block_header(ue, port, occasion, len(samples))]
    for j in range(0, len(samples), 2):
        words.append(pack_re(*samples[j]) | (pack_re(*samples[j + 1]) << 32))
    return words


def register_packet(writes):
    words = [REGISTERS << 60]
    for address, value in writes:
        words.append((address << 40) | (value & MASK32))
    return words


def table_packet(kind, entries):
    words = [kind << 60]
    for j in range(0, len(entries), 2):
        words.append((entries[j] & MASK32) | ((entries[j + 1] & MASK32) << 32))
    return words


class SineTable:

    def __init__(self):
        self.entries = [0] * TABLE_ENTRIES
        self.valid = False
        self.cache = None

    def write(self, index, word):
        if index < TABLE_ENTRIES:
            self.entries[index] = word & MASK32
            self.cache = None

    def points(self):
        if self.cache is None:
            self.cache = []
            for index in range(1024):
                word = self.entries[index & 0xFF]
                c = signed(word, 16)
                s = signed(word >> 16, 16)
                quadrant = index >> 8
                if quadrant == 0:
                    self.cache.append((c, s))
                elif quadrant == 1:
                    self.cache.append((-s, c))
                elif quadrant == 2:
                    self.cache.append((-c, -s))
                else:
                    self.cache.append((s, -c))
        return self.cache


class Track:

    def __init__(self):
        # Registers
        self.enable = False
        self.zc_step = 0
        self.arrival_register = 0
        self.rate_register = 0

        # Track and ramp alignment
        self.arrival = 0
        self.rate = 0
        self.track_occasion = 0
        self.base = 0
        self.drift = 0
        self.origin = 0
        self.origin_pending = True

        # Current occasion
        self.has_current = False
        self.current = 0
        self.closed = False
        self.suppressed = False
        self.ramp = 0
        self.timestamp = 0
        self.valid = [[False] * PORTS for _ in range(SLOTS)]


class Update:

    def __init__(self, ue, track, reason):
        self.ue = ue
        self.occasion = track.current
        self.ramp = track.ramp
        self.timestamp = track.timestamp
        self.valid = [list(row) for row in track.valid]
        self.reason = reason


class Packet:

    def __init__(self, header, waited):
        self.header = header
        self.kind = header >> 60
        self.waited = waited
        self.payload = []
        self.dropped = False
        self.start = None
        self.behind = []
        self.table = None
        self.table_valid = False


class Model:

    def __init__(self, lanes=3, check_timing=True, check_order=True, dropped_updates=()):
        if lanes not in LANE_PLAN:
            raise ValueError("lane count %d outside 1 to 4" % lanes)
        self.lanes = lanes
        self.dropped_updates = set(dropped_updates)
        self.closed_together = []
        self.check_timing = check_timing
        self.check_order = check_order
        self.reports = []
        self.timestamp = 0
        self.store = {}
        self.ingress_table = SineTable()
        self.idft_table = SineTable()

        # Ingress side
        self.position = 0
        self.source_skipping = False
        self.ingress_discarding = False
        self.beat_count = 0
        self.last_latch_beat = None

        self.reset_core_state()

    def reset_core_state(self):
        self.tracks = [Track() for _ in range(UES)]
        self.ingress_table.valid = False
        self.idft_table.valid = False
        self.idft_shift = 0
        self.alpha = 0
        self.beta = 0
        self.first_path_shift = 0
        self.detect_shift = 0
        self.recentre = 0
        self.cut = 0
        self.dropped = 0
        self.queue = []
        self.packet = None
        self.updates_since_idle = 0
        self.updates_since_wait = 0
        self.recent_blocks = []
        self.recentred = set()
        self.running = []
        self.running_spent = 0

        # UEs from the least recently updated, UE 0 first out of reset
        self.recency = list(range(UES))

    def hazard(self, kind, message):
        enabled = self.check_timing if kind == "timing" else self.check_order
        if enabled:
            raise CaseHazard("beat %d: %s" % (self.beat_count, message))

    # Stream

    def run(self, beats):
        for flags, data in beats:
            self.beat(flags, data)
        return self.reports

    def beat(self, flags, data):
        self.beat_count += 1
        last = bool(flags & TLAST)

        # Skip the rest of a packet that an ingress reset cut
        if self.source_skipping:
            if flags & ~(TLAST | END):
                self.hazard("timing", "flags on a beat that the source skips")
            if last:
                self.source_skipping = False
            return

        # Wait for the reports and an idle block
        if flags & WAIT:
            if self.position != 0:
                self.hazard("timing", "wait flag inside a packet")
            self.updates_since_idle = 0
            self.updates_since_wait = 0
            self.recent_blocks = []
            self.recentred = set()
            self.last_latch_beat = None
            self.running = []

        # Drive the timestamp port
        if flags & OCCASION:
            if self.position != 0 or data >> 60 != BLOCK:
                self.hazard("timing", "timestamp flag on a beat that is not a block header")
            if self.last_latch_beat is not None and self.beat_count - self.last_latch_beat < TIMESTAMP_MIN_DISTANCE:
                self.hazard("timing", "timestamp changes while an earlier header may still wait")
            self.timestamp = (((data >> 38) & MASK16) * TIMESTAMP_STEP) & MASK32

        # Accept the beat
        self.spend(BEAT_COST)
        position = self.position
        self.position = 0 if last else position + 1
        if self.ingress_discarding:
            if last:
                self.ingress_discarding = False
        else:
            self.parse(data, last, bool(flags & WAIT))

        # Pulse the resets
        reset_ingress = bool(flags & RESET_INGRESS)
        reset_core = bool(flags & RESET_CORE)
        if reset_ingress or reset_core:
            self.reset(reset_ingress, reset_core, position, last)

    def spend(self, cycles):
        self.running_spent += cycles
        if self.running_spent > RUNNING_BUDGET:
            self.forget_running()

    # The updates may still run, but no longer surely
    def forget_running(self):
        self.updates_since_idle = max(self.updates_since_idle, len(self.running))
        self.running = []

    def reset(self, reset_ingress, reset_core, position, last):
        packet = self.packet
        if position == 0 or last:
            self.hazard("timing", "reset on the first or last beat of a packet")

        # A cut counts the same wherever a block's header is at the parser. A
        # configuration header that waits behind running updates is surely not
        # taken yet, while one that did not wait for an idle block may be taken
        # or not, which decides whether a table load cleared its valid bit.
        waiting = packet is not None and packet.kind in CONFIGURATION and bool(packet.behind) and bool(self.running)
        block = packet is not None and packet.kind == BLOCK and not packet.dropped
        if packet is None or not (packet.waited or waiting or (block and reset_ingress and not reset_core)):
            self.hazard("timing", "reset in a packet whose header did not wait for an idle block")
        if reset_ingress and position < CUT_MIN_POSITION:
            self.hazard("timing", "ingress reset before the header surely reached the parser")
        if waiting and position >= WAITING_BEATS:
            self.hazard("timing", "reset after the FIFO may have stalled, so the updates may end first")
        self.spend(RESET_COST)

        # Clear the core, or cut the packet at the parser
        if reset_core:
            if self.updates_since_wait:
                self.hazard("timing", "core reset while a report may still be queued")
            self.reset_core_state()
            if not reset_ingress and not last:
                self.ingress_discarding = True
        else:
            self.cut_packet()

        # The source starts again at the next packet
        if reset_ingress:
            self.position = 0
            self.source_skipping = not last

    def count_event(self, name):
        if self.updates_since_idle > len(self.running):
            self.hazard("timing", "%s packet while an earlier report may not be formed" % name)
        if name == "cut":
            self.cut = min(self.cut + 1, COUNTER_MAX)
        else:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)

        # Updates that surely still run form their reports after the count
        for index in self.running:
            self.reports[index][4] = (self.cut << 16) | self.dropped

    def cut_packet(self):
        packet = self.packet
        if packet is None:
            self.hazard("timing", "ingress reset with no packet at the parser")
            return
        if packet.dropped:
            self.hazard("order", "cut of a packet that is already dropped")

        # A header cut while it waits was never taken, so a table keeps its valid bit
        if packet.kind in CONFIGURATION and packet.behind and self.running:
            if packet.table is not None:
                packet.table.valid = packet.table_valid
            self.updates_since_idle = len(self.running)
        self.count_event("cut")
        self.packet = None

    def drop(self, packet):
        packet.dropped = True
        self.count_event("dropped")

    # Parser

    def parse(self, data, last, waited):
        if self.packet is None:
            self.packet = Packet(data, waited)
            self.open_packet(self.packet)
        else:
            self.packet.payload.append(data)
            self.payload_beat(self.packet, data)
        if last:
            self.finish_packet(self.packet)
            self.packet = None

    def open_packet(self, packet):
        if packet.kind in CONFIGURATION:
            self.open_configuration(packet)
            return

        # Only a chain of cut configuration packets keeps the updates surely running
        self.forget_running()
        if packet.kind == BLOCK:
            self.open_block(packet)
        else:
            self.drop(packet)

    def payload_beat(self, packet, data):
        if packet.dropped:
            return
        if packet.kind in (INGRESS_TABLE, IDFT_TABLE):
            table = self.ingress_table if packet.kind == INGRESS_TABLE else self.idft_table
            index = 2 * (len(packet.payload) - 1)
            table.write(index, data)
            table.write(index + 1, data >> 32)

    def finish_packet(self, packet):
        if packet.dropped:
            return

        # A whole configuration packet is taken only once the pipeline is idle
        if packet.kind in CONFIGURATION:
            self.running = []
        if packet.kind == BLOCK:
            self.finish_block(packet)
        elif packet.kind == REGISTERS:
            if 1 <= len(packet.payload) <= 8:
                self.apply_registers(packet.payload)
            else:
                self.drop(packet)
        else:
            table = self.ingress_table if packet.kind == INGRESS_TABLE else self.idft_table
            if len(packet.payload) == TABLE_BEATS:
                table.valid = True
            else:
                self.drop(packet)

    # Configuration packets

    def open_configuration(self, packet):
        if self.recent_blocks:
            self.hazard("order", "configuration packet while a block may still be in flight")

        # Close every open occasion, then wait for an idle pipeline
        closed = []
        for ue, track in enumerate(self.tracks):
            if track.has_current and not track.closed:
                if any(track.valid[track.current % SLOTS]):
                    closed.append((ue, track.current))
                self.close_occasion(ue, "configuration")
        if len(self.queue) > 1:
            self.hazard("order", "one configuration packet closes several occasions")
        if len(closed) > 1:
            self.closed_together.append((packet.waited, closed))
        first = len(self.reports)
        earlier = self.updates_since_idle > len(self.running)
        self.run_updates()

        # The header waits behind the updates that it queued and behind those
        # that surely still run. Earlier updates that may have ended leave
        # nothing certain.
        queued = list(range(first, len(self.reports)))
        if not earlier and (queued or self.running):
            if not self.running:
                self.running_spent = 0
            self.running = self.running + queued
            packet.behind = list(self.running)
        self.updates_since_idle = 0
        self.recent_blocks = []
        self.recentred = set()

        if packet.kind in (INGRESS_TABLE, IDFT_TABLE):
            packet.table = self.ingress_table if packet.kind == INGRESS_TABLE else self.idft_table
            packet.table_valid = packet.table.valid
            packet.table.valid = False

    def apply_registers(self, payload):
        restarted = set()
        for word in payload:
            address = (word >> 40) & 0xFF
            value = word & MASK32
            if address == 0x00:
                self.idft_shift = value & 0xF
            elif address == 0x01:
                self.alpha = value & 0xF
                self.beta = (value >> 4) & 0xF
            elif address == 0x02:
                self.first_path_shift = value & 0xF
                self.detect_shift = (value >> 4) & 0xF
            elif address == 0x03:
                self.recentre = value & 0x1FF
            elif 0x10 <= address <= 0x4F and address & 0xF < 4:
                ue = (address >> 4) - 1
                track = self.tracks[ue]
                offset = address & 0xF
                if offset == 0:
                    track.enable = bool(value & 1)
                elif offset == 1:
                    track.zc_step = value & MASK25
                elif offset == 2:
                    track.arrival_register = value & MASK25
                    restarted.add(ue)
                else:
                    track.rate_register = value & MASK24
                    restarted.add(ue)

        # Start the written tracks again
        for ue in sorted(restarted):
            track = self.tracks[ue]
            track.base = track.arrival_register
            track.arrival = track.arrival_register
            track.drift = signed(track.rate_register, 24)
            track.rate = track.drift
            track.origin_pending = True
            track.has_current = False
            track.closed = False
            track.suppressed = False
            track.valid = [[False] * PORTS for _ in range(SLOTS)]

    # Blocks and occasions

    def open_block(self, packet):
        ue = (packet.header >> 56) & 3
        port = (packet.header >> 54) & 3
        occasion = (packet.header >> 38) & MASK16
        count = (packet.header >> 28) & 0x3FF or 512
        packet.ue, packet.port, packet.occasion, packet.count = ue, port, occasion, count
        if count % 2 or count < 8 or count > 512:
            self.hazard("order", "block of %d REs, outside 8 to 512 and even" % count)
        track = self.tracks[ue]

        # Drop disabled UEs and blocks without valid tables
        if not track.enable or not (self.ingress_table.valid and self.idft_table.valid):
            self.drop(packet)
            return

        # Class the block by its occasion
        in_flight = [entry[0] for entry in self.recent_blocks]
        ports_closed = any(entry[1] for entry in self.recent_blocks)

        # A block that starts an occasion acts only once it has ended complete
        if not track.has_current:
            packet.start = (False, list(range(SLOTS)))
        else:
            difference = signed(occasion - track.current, 16)
            if difference > 0:
                if ue in in_flight:
                    self.hazard("order", "next occasion of UE %d while its block may be in flight" % ue)
                queued = self.queue or any(track.valid[track.current % SLOTS])
                if not track.closed and queued and ports_closed:
                    self.hazard("order", "two occasions may close in either order")
                skipped = [(track.current + step) % SLOTS for step in range(1, min(difference, SLOTS) + 1)]
                packet.start = (not track.closed, skipped)
            elif difference == 0 and not track.closed:
                pass
            else:
                if difference == 0 and ue in in_flight:
                    self.hazard("order", "late block of UE %d while its last block may be in flight" % ue)
                self.drop(packet)
                return

        packet.track = track
        self.recent_blocks = (self.recent_blocks + [[ue, False]])[-2:]
        self.run_updates()

    def start_occasion(self, ue, occasion, slots):
        track = self.tracks[ue]
        if ue in self.recentred:
            self.hazard("timing", "UE %d starts an occasion while a re-centring update may run" % ue)
        for slot in slots:
            track.valid[slot] = [False] * PORTS
        track.has_current = True
        track.current = occasion
        track.closed = False
        track.suppressed = False
        if track.origin_pending:
            track.origin = occasion
            track.track_occasion = occasion
            track.origin_pending = False
        track.ramp = (track.base + track.drift * ((occasion - track.origin) & MASK16)) & MASK25

        # Latch the timestamp
        if self.timestamp != (occasion * TIMESTAMP_STEP) & MASK32:
            self.hazard("timing", "occasion %d starts without its timestamp flag" % occasion)
        track.timestamp = self.timestamp
        self.last_latch_beat = self.beat_count

    def close_occasion(self, ue, reason):
        track = self.tracks[ue]
        track.closed = True
        if any(track.valid[track.current % SLOTS]):
            self.queue.append(Update(ue, track, reason))

    def finish_block(self, packet):
        track = packet.track
        if len(packet.payload) != packet.count // 2:
            self.drop(packet)
            return

        # Close the current occasion and start the block's own
        if packet.start is not None:
            close, slots = packet.start
            if close:
                self.close_occasion(packet.ue, "next")
            self.start_occasion(packet.ue, packet.occasion, slots)
            self.run_updates()

        # Despread, transform and store
        samples = []
        for word in packet.payload:
            samples.append(unpack_re(word))
            samples.append(unpack_re(word >> 32))
        despread = self.despread(samples, track.zc_step, track.ramp)
        slot = packet.occasion % SLOTS
        self.store[(slot, packet.ue, packet.port)] = self.idft(despread)

        # Set the valid bit and close a complete occasion
        if not track.suppressed:
            track.valid[slot][packet.port] = True
        if all(track.valid[slot]):
            self.close_occasion(packet.ue, "ports")
            if self.recent_blocks:
                self.recent_blocks[-1][1] = True
            self.run_updates()

    def despread(self, samples, zc_step, ramp):
        points = self.ingress_table.points()
        result = []
        for k, (a, b) in enumerate(samples):
            theta = (zc_step * k * (k + 1) + ramp * k) & MASK25
            c, s = points[theta >> 15]
            i = saturate((a * c - b * s + (1 << 14)) >> 15, 16)
            q = saturate((a * s + b * c + (1 << 14)) >> 15, 16)
            result.append((i, q))
        return result

    def idft(self, samples):
        points = self.idft_table.points()
        shift = 15 + self.idft_shift
        half = 1 << (shift - 1)
        sums = {}

        # Pair the bins +b and -b on one twiddle
        for b in range(1, 32):
            plus_i = plus_q = minus_i = minus_q = 0
            for k, (a, q) in enumerate(samples):
                c, s = points[(2 * k * b) % 1024]
                plus_i += a * c - q * s
                plus_q += a * s + q * c
                minus_i += a * c + q * s
                minus_q += q * c - a * s
            sums[b] = (plus_i, plus_q)
            sums[-b] = (minus_i, minus_q)

        # Take bin -32 from the conjugate and bin 0 from a unit twiddle
        edge_i = edge_q = 0
        for k, (a, q) in enumerate(samples):
            c, s = points[(64 * k) % 1024]
            edge_i += a * c + q * s
            edge_q += q * c - a * s
        sums[-32] = (edge_i, edge_q)
        sums[0] = (sum(a for a, _ in samples) << 15, sum(q for _, q in samples) << 15)

        window = []
        for b in range(-32, 32):
            total_i, total_q = sums[b]
            window.append((saturate((total_i + half) >> shift, 16), saturate((total_q + half) >> shift, 16)))
        return window

    # Updates

    def run_updates(self):
        while self.queue:
            # Below three lanes the least recently updated UE goes first
            if self.lanes < 3:
                self.queue.sort(key=lambda waiting: self.recency.index(waiting.ue))
            job = self.queue.pop(0)

            # Skip an update that the block dropped at its deadline
            if (job.ue, job.occasion) in self.dropped_updates:
                continue
            self.recency.remove(job.ue)
            self.recency.append(job.ue)
            recentred = self.update(job)
            self.updates_since_idle += 1
            self.updates_since_wait += 1
            if recentred and job.reason == "ports":
                self.recentred.add(job.ue)

    def phasors(self):
        points = self.ingress_table.points()
        table = []
        for h in range(HYPOTHESES):
            row = []
            for age in range(SLOTS):
                c, s = points[8 * (((h - 48) * age) % 128)]
                row.append((saturate((c + 128) >> 8, 8), saturate((s + 128) >> 8, 8)))
            table.append(row)
        return table

    def profile_entry(self, packed):
        passes, per_lane = LANE_PLAN[self.lanes]
        best = None
        for step in range(passes):
            pass_best = None
            for lane in range(self.lanes):
                lane_best = None
                for index in range(per_lane):
                    h = step * self.lanes * per_lane + lane * per_lane + index
                    if lane_best is None or packed[h] > lane_best[0]:
                        lane_best = (packed[h], h)
                if pass_best is None or lane_best[0] > pass_best[0]:
                    pass_best = lane_best
            if best is None or pass_best[0] > best[0]:
                best = pass_best
        return best

    def profile(self, job):
        phasors = self.phasors()
        profile = []
        for window in range(BINS):
            powers = [0] * HYPOTHESES
            for port in range(PORTS):
                # Gather the valid samples by age
                samples = []
                for age in range(SLOTS):
                    slot = (job.occasion - age) % SLOTS
                    if job.valid[slot][port]:
                        i, q = self.store[(slot, job.ue, port)][window]
                        samples.append((age, i, q))
                if not samples:
                    continue

                # Sum coherently for every hypothesis
                for h in range(HYPOTHESES):
                    row = phasors[h]
                    total_i = total_q = 0
                    for age, i, q in samples:
                        phasor_i, phasor_q = row[age]
                        total_i += i * phasor_i - q * phasor_q
                        total_q += i * phasor_q + q * phasor_i
                    total_i >>= 8
                    total_q >>= 8
                    powers[h] += total_i * total_i + total_q * total_q
            profile.append(self.profile_entry([f21(power) for power in powers]))
        return profile

    def detect(self, profile):
        peak = 0
        for window in range(BINS):
            if profile[window][0] > profile[peak][0]:
                peak = window
        peak_power = lin(profile[peak][0])
        floor = sum(lin(entry[0]) for entry in profile) >> 6
        detected = peak_power >= floor << self.detect_shift
        threshold = peak_power >> self.first_path_shift
        first = next(window for window in range(BINS) if lin(profile[window][0]) >= threshold)
        return peak, first, floor, detected

    def advance_track(self, track, occasion, ramp, first, detected):
        prediction = (track.arrival + track.rate * ((occasion - track.track_occasion) & MASK16)) & MASK25
        measurement = (ramp + ((first - 32) << 16)) & MASK25
        residual = signed(measurement - prediction, 25)
        if detected:
            track.arrival = (prediction + (residual >> self.alpha)) & MASK25
            track.rate = saturate(track.rate + (residual >> self.beta), 24)
        else:
            track.arrival = prediction
        track.track_occasion = occasion

        # Re-centre a track that left the window centre
        recentred = abs(signed(track.arrival - ramp, 25)) > self.recentre << 16
        if recentred:
            track.base = track.arrival
            track.drift = track.rate
            track.origin = occasion
            track.valid = [[False] * PORTS for _ in range(SLOTS)]
            if track.has_current and track.current != occasion:
                track.suppressed = True
        return recentred

    def update(self, job):
        track = self.tracks[job.ue]
        profile = self.profile(job)
        peak, first, floor, detected = self.detect(profile)
        recentred = self.advance_track(track, job.occasion, job.ramp, first, detected)

        # Format the report
        ports = sum(1 << port for port in range(PORTS) if job.valid[job.occasion % SLOTS][port])
        self.reports.append([
            (1 << 60) | (job.ue << 58) | (ports << 54) | (int(detected) << 53) | (int(recentred) << 52)
            | (job.occasion << 36) | job.timestamp,
            (track.arrival << 32) | (track.rate & MASK24),
            (profile[peak][1] << 56) | (peak << 48) | (first << 40) | profile[peak][0],
            (profile[first][0] << 21) | f21(floor),
            (self.cut << 16) | self.dropped,
        ])
        return recentred


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_stimulus(path):
    return [(value >> 64, value & MASK64) for value in read_hex(path)]


def compare(reports, expected, mask):
    words = [word for report in reports for word in report]
    errors = []
    if len(words) != len(expected):
        errors.append("%d report beats, expected %d" % (len(words), len(expected)))
    for index, (got, want, care) in enumerate(zip(words, expected, mask)):
        if (got ^ want) & care:
            errors.append("report %d beat %d: %016x, expected %016x" % (index // REPORT_BEATS, index % REPORT_BEATS, got, want))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Run the Kerava-SRT reference model on a stimulus file.")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--check", action="store_true", help="compare with NAME.rpt.hex under NAME.mask.hex")
    arguments = parser.parse_args()

    beats = read_stimulus(arguments.stimulus)
    print("model: %d beats from %s, %d lanes" % (len(beats), arguments.stimulus, arguments.lanes))
    reports = Model(arguments.lanes, check_timing=False, check_order=False).run(beats)
    print("model: %d reports" % len(reports))

    if not arguments.check:
        for report in reports:
            print(" ".join("%016x" % word for word in report))
        return 0

    base = arguments.stimulus[:-len(".stim.hex")]
    errors = compare(reports, read_hex(base + ".rpt.hex"), read_hex(base + ".mask.hex"))
    for error in errors:
        print("model: " + error)
    print("model: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
