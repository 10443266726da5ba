"""Reference model of the congestion notification manager, at transaction level."""

WINDOW_FULL = 4095
TICK_MODULUS = 1 << 14
TIME_MODULUS = 1 << 16
ENTRIES = 512
GROUPS = 128
PORTS = 8
OUTPUT_BUFFER_DEPTH = 4

# SEC-DED (32,26) code

DATA_POSITIONS = [position for position in range(1, 32) if position & (position - 1)]


def _data_mask(check_index):
    mask = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (position >> check_index) & 1:
            mask |= 1 << bit
    return mask


CHECK_DATA_MASKS = [_data_mask(i) for i in range(5)]
SYNDROME_MASKS = [mask | (1 << (26 + i)) for i, mask in enumerate(CHECK_DATA_MASKS)]

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    data &= (1 << 26) - 1
    word = data
    for i, mask in enumerate(CHECK_DATA_MASKS):
        word |= parity(data & mask) << (26 + i)
    word |= parity(word) << 31
    return word


def ecc_decode(word):
    """Return (data, status) for a stored 32-bit word."""
    word &= 0xFFFFFFFF
    syndrome = 0
    for i, mask in enumerate(SYNDROME_MASKS):
        syndrome |= parity(word & mask) << i
    overall = parity(word)
    data = word & ((1 << 26) - 1)

    if overall == 0 and syndrome == 0:
        return data, CLEAN
    if overall == 0:
        return data, UNCORRECTABLE
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, CORRECTED


def pack_word(window, timestamp):
    return ((window & 0xFFF) << 14) | (timestamp & 0x3FFF)


def unpack_word(data):
    return (data >> 14) & 0xFFF, data & 0x3FFF


# Window arithmetic

def restored(window, age, step):
    return min(WINDOW_FULL, window + max(step, 1) * age)


def cut(window, shift, floor):
    if window < floor:
        return window
    return max(floor, window - (window >> max(shift, 1)))


def age(now, timestamp):
    return (now - timestamp) % TICK_MODULUS


def entry_index(group, traffic_class):
    return ((group & 0x7F) << 2) | (traffic_class & 3)


def entry_location(entry):
    group, traffic_class = entry >> 2, entry & 3
    return traffic_class & 1, (group << 1) | (traffic_class >> 1)


class PendingCut:
    """A cut waiting for its read, with its arrival tick and the boundaries that it has waited across.

    meets_newer_word is set when the entry is written by register or scrubbed while the cut waits.
    """

    def __init__(self, arrival):
        self.arrival = arrival
        self.boundaries = 0
        self.meets_newer_word = False


class WindowEngine:
    """Window table of one partition: banks as codewords, map, old map, pending cuts and counters.

    Bank timing is left out. A cut waits in `pending` until `resolve` is called, which stands for its read, and the
    result must not depend on when that happens.
    """

    def __init__(self, step=16, shift=2, floor=0x100, prescale=255):
        self.step = step
        self.shift = shift
        self.floor = floor
        self.prescale = prescale
        self.reset()

    def reset(self):
        self.banks = [[ecc_encode(pack_word(WINDOW_FULL, 0))] * 256 for _ in range(2)]
        self.marked = [False] * ENTRIES
        self.old = [False] * ENTRIES
        self.tick = 0
        self.cycle_in_tick = 0
        self.pending = {}
        self.inject_mask = 0
        self.uncorrectable_seen = False
        self.counters = dict.fromkeys(
            ["update_writes", "forced_reads", "cuts", "restores", "aged_events",
             "ecc_corrected", "ecc_uncorrectable"], 0)

    # Bank access

    def _read(self, entry):
        bank, address = entry_location(entry)
        data, status = ecc_decode(self.banks[bank][address])
        if status == CORRECTED:
            self.counters["ecc_corrected"] += 1
        elif status == UNCORRECTABLE:
            self.counters["ecc_uncorrectable"] += 1
            self.uncorrectable_seen = True
        return data, status

    def _write(self, entry, window, timestamp):
        bank, address = entry_location(entry)
        self.banks[bank][address] = ecc_encode(pack_word(window, timestamp)) ^ self.inject_mask
        self.inject_mask = 0
        self.old[entry] = False
        self.counters["update_writes"] += 1

    def _stored_window(self, entry):
        """Window and timestamp as stored, with an unmarked or uncorrectable entry taken as full."""
        if not self.marked[entry]:
            return WINDOW_FULL, self.tick, CLEAN
        data, status = self._read(entry)
        if status == UNCORRECTABLE:
            return WINDOW_FULL, self.tick, status
        window, timestamp = unpack_word(data)
        return window, timestamp, status

    def _flag_waiting_cuts(self, entry):
        for pending_cut in self.pending.get(entry, []):
            pending_cut.meets_newer_word = True

    def _scrub(self, entry):
        self.marked[entry] = False
        self._write(entry, WINDOW_FULL, self.tick)
        self._flag_waiting_cuts(entry)

    # Time

    def advance_cycles(self, cycles=1):
        for _ in range(cycles):
            self.cycle_in_tick += 1
            if self.cycle_in_tick > self.prescale:
                self.cycle_in_tick = 0
                self.advance_ticks(1)

    def advance_ticks(self, ticks=1):
        for _ in range(ticks):
            self.tick = (self.tick + 1) % TICK_MODULUS
            if self.tick & 0xFFF == 0:
                self._quarter_boundary()

    def _quarter_boundary(self):
        # A cut that has waited across two boundaries forces its read. The read is taken before the ageing and the
        # write after it, as the design writes some cycles after the boundary, so the entry stays marked until the
        # second boundary after the write.
        forced = {}
        for entry in list(self.pending):
            cuts = self.pending[entry]
            cuts[0].boundaries += 1
            if cuts[0].boundaries >= 2:
                self.counters["forced_reads"] += 1
                forced[entry] = self._cut_results(entry)

        aged = False
        for entry in range(ENTRIES):
            if self.marked[entry] and self.old[entry]:
                self.marked[entry] = False
                aged = True
        self.old = list(self.marked)
        if aged:
            self.counters["aged_events"] += 1

        for entry, results in forced.items():
            self._write_cuts(entry, results)

    # Cuts

    def accept_cut(self, group, traffic_class):
        entry = entry_index(group, traffic_class)
        self.pending.setdefault(entry, []).append(PendingCut(self.tick))
        self.old[entry] = False
        self.counters["cuts"] += 1

    def _apply_cut(self, window, timestamp, pending_cut, live):
        """Window and timestamp after a pending cut."""
        # A live word written while the cut waited can be stamped after the arrival tick. It is then cut as it stands
        # and keeps its timestamp. Only such a word is compared this way, because a word that a cut wrote can be up
        # to 16,383 ticks older than a later cut's arrival.
        arrival = pending_cut.arrival
        if live and pending_cut.meets_newer_word and 1 <= (timestamp - arrival) % TICK_MODULUS <= TICK_MODULUS // 2:
            return cut(window, self.shift, self.floor), timestamp
        return cut(restored(window, age(arrival, timestamp), self.step), self.shift, self.floor), arrival

    def _live(self, entry, status):
        return self.marked[entry] and status != UNCORRECTABLE

    def _cut_results(self, entry):
        """Read the entry and return the words that its pending cuts write, in order of arrival."""
        cuts = self.pending.pop(entry, [])
        if not cuts:
            return []
        window, timestamp, status = self._stored_window(entry)
        live = self._live(entry, status)
        results = []
        for pending_cut in cuts:
            window, timestamp = self._apply_cut(window, timestamp, pending_cut, live)
            live = True
            results.append((window, timestamp))
        return results

    def _write_cuts(self, entry, results):
        for window, timestamp in results:
            self.marked[entry] = True
            self._write(entry, window, timestamp)

    def resolve(self, entry):
        """Read the entry once and write every cut pending on it, in order of arrival."""
        self._write_cuts(entry, self._cut_results(entry))

    def resolve_all(self):
        for entry in list(self.pending):
            self.resolve(entry)

    # Lookups, sweep and register access

    def window(self, group, traffic_class):
        """Window that a lookup answers with at the current tick."""
        entry = entry_index(group, traffic_class)
        window, timestamp, status = self._stored_window(entry)
        live = self._live(entry, status)
        if status == UNCORRECTABLE and entry not in self.pending:
            self._scrub(entry)
        for pending_cut in self.pending.get(entry, []):
            window, timestamp = self._apply_cut(window, timestamp, pending_cut, live)
            live = True
        return restored(window, age(self.tick, timestamp), self.step)

    def sweep(self, entry):
        if not self.marked[entry] or entry in self.pending:
            return
        window, timestamp, status = self._stored_window(entry)
        if status == UNCORRECTABLE:
            self._scrub(entry)
            return
        if restored(window, age(self.tick, timestamp), self.step) == WINDOW_FULL:
            self.marked[entry] = False
            self.counters["restores"] += 1

    def write_entry(self, entry, data):
        window, timestamp = unpack_word(data)
        self.marked[entry] = window < WINDOW_FULL
        self._write(entry, window, timestamp)
        self._flag_waiting_cuts(entry)

    def read_entry(self, entry):
        """ENTRY_DATA after an entry read: corrected word, marked bit and uncorrectable bit."""
        data, status = self._read(entry)
        return data | (int(self.marked[entry]) << 26) | (int(status == UNCORRECTABLE) << 27)


# Injection gate

class Lfsr:
    """x^16 + x^14 + x^13 + x^11 + 1, Fibonacci form shifting right, seeded 0xACE1."""

    SEED = 0xACE1

    def __init__(self):
        self.state = self.SEED

    def next_sample(self):
        sample = self.state & 0xFFF
        state = self.state
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        self.state = (state >> 1) | (feedback << 15)
        return sample


def admit(sample, window):
    return sample <= window


# Occupancy tracker and detector

def vc_class(vc):
    return (vc >> 1) & 3


def make_event(vc, group, flits):
    return ((vc & 7) << 11) | ((group & 0x7F) << 4) | (flits & 0xF)


def split_event(event):
    return (event >> 11) & 7, (event >> 4) & 0x7F, event & 0xF


class Port:
    """Occupancy tracker and detector of one partition, one call of `cycle` per clock edge.

    A grant made with `grant` between two calls of `cycle` is registered at the first of them, the grant edge, and
    sets the counter's notified bit at the second. The detector skips the counter in between.
    """

    def __init__(self, group_counters=64, vc_high=0x800, vc_low=0x600, group_high=0x200, group_low=0x180):
        self.group_counters = group_counters
        self.vc_high = vc_high
        self.vc_low = vc_low
        self.group_high = group_high
        self.group_low = group_low
        self.vc_count = [0] * 8
        self.vc_congested = [False] * 8
        self.group_count = [0] * group_counters
        self.group_congested = [False] * group_counters
        self.latest_group = [0] * group_counters
        self.latest_vc = [0] * group_counters
        self.notified = [False] * group_counters
        self.notified_group = [0] * group_counters
        self.vc_saturated = False
        self.group_saturated = False
        self.counter_errors = 0
        self.grants = 0
        self.granted = {}
        self.grant_registered = {}

    def counter_of(self, group):
        return group % self.group_counters

    @staticmethod
    def _saturate(value, full):
        if value < 0:
            return 0, True
        if value > full:
            return full, True
        return value, False

    @staticmethod
    def _congested(count, high, low, state):
        if count >= high:
            return True
        if count < low:
            return False
        return state

    def cycle(self, enqueue=None, dequeue=None, expire_group=None):
        """Apply one cycle's events (14-bit words or None) and an expiry broadcast (a group or None).

        expire_group is the expiry that the partition applies at this edge, the one on expire_valid in the cycle
        before. It clears the notified bit of a counter whose notification named that group, whatever the counter's
        latest group, and cancels the set of a grant of that group made in the cycle that this edge ends or in the
        cycle before.
        """
        vc_delta = [0] * 8
        group_delta = {}
        if enqueue is not None:
            vc, group, flits = split_event(enqueue)
            counter = self.counter_of(group)
            vc_delta[vc] += flits
            group_delta[counter] = group_delta.get(counter, 0) + flits
            self.latest_group[counter] = group
            self.latest_vc[counter] = vc
        if dequeue is not None:
            vc, group, flits = split_event(dequeue)
            counter = self.counter_of(group)
            vc_delta[vc] -= flits
            group_delta[counter] = group_delta.get(counter, 0) - flits

        touched_vcs = set()
        if enqueue is not None:
            touched_vcs.add(split_event(enqueue)[0])
        if dequeue is not None:
            touched_vcs.add(split_event(dequeue)[0])
        for vc in sorted(touched_vcs):
            value, saturated = self._saturate(self.vc_count[vc] + vc_delta[vc], 0xFFFF)
            if saturated:
                self.vc_saturated = True
                self.counter_errors += 1
            self.vc_count[vc] = value

        for vc in range(8):
            self.vc_congested[vc] = self._congested(self.vc_count[vc], self.vc_high, self.vc_low,
                                                    self.vc_congested[vc])

        for counter, delta in group_delta.items():
            value, saturated = self._saturate(self.group_count[counter] + delta, 0xFFF)
            if saturated:
                self.group_saturated = True
                self.counter_errors += 1
            self.group_count[counter] = value

        # Grants registered at the previous edge set their bits now
        setting = self.grant_registered
        self.grant_registered = {counter: (group, group == expire_group) for counter, group in self.granted.items()}
        self.granted = {}

        for counter in range(self.group_counters):
            state = self._congested(self.group_count[counter], self.group_high, self.group_low,
                                    self.group_congested[counter])
            if not state:
                self.notified[counter] = False
            self.group_congested[counter] = state
            if counter in setting:
                group, cancelled = setting[counter]
                if state and not cancelled and group != expire_group:
                    self.notified[counter] = True
                    self.notified_group[counter] = group
            elif self.notified_group[counter] == expire_group:
                self.notified[counter] = False

    def hottest(self):
        best = None
        for counter in range(self.group_counters):
            if not self.group_congested[counter] or self.notified[counter]:
                continue
            if counter in self.granted or counter in self.grant_registered:
                continue
            if best is None or self.group_count[counter] > self.group_count[best]:
                best = counter
        return best

    def request(self):
        """Return (counter, req_info) of the current request, or None."""
        counter = self.hottest()
        if counter is None:
            return None
        return counter, self.req_info(counter)

    def req_info(self, counter):
        vc = self.latest_vc[counter]
        count = self.group_count[counter]
        severity = int(count >= self.group_high) | (int(self.vc_congested[vc]) << 1)
        level = (self.vc_count[vc] >> 10) & 0x3F
        return (self.latest_group[counter] | (vc_class(vc) << 7) | (severity << 9) | (vc << 11)
                | (count << 14) | (level << 26))

    def grant(self, counter):
        """Grant the presented request, which names the counter's latest group."""
        # The bit keeps the named group's code, which for a counter with no enqueue since reset (group 0 named)
        # is the code of the counter's own lowest group
        latest = self.latest_group[counter]
        self.granted[counter] = counter + self.group_counters * (latest // self.group_counters)
        self.grants += 1


class SuppressionCopy:
    """A partition's copy of the suppressed bits and its req_suppressed flop, one call of `edge` per clock edge."""

    def __init__(self):
        self.bits = [False] * GROUPS
        self.req_suppressed = False

    def edge(self, request_group, sent_group=None, expire_group=None):
        """Load req_suppressed for the request loaded at this edge (its group or None), then apply the broadcasts.

        sent_group and expire_group are the sent_* and expire_* pins in the cycle that this edge ends. The bit
        loaded is the copy's as it stands in that cycle, and at one edge a set wins over a clear.
        """
        self.req_suppressed = request_group is not None and self.bits[request_group]
        if expire_group is not None:
            self.bits[expire_group] = False
        if sent_group is not None:
            self.bits[sent_group] = True


def split_req_info(info):
    return {
        "group": info & 0x7F,
        "class": (info >> 7) & 3,
        "severity": (info >> 9) & 3,
        "vc": (info >> 11) & 7,
        "count": (info >> 14) & 0xFFF,
        "vc_level": (info >> 26) & 0x3F,
    }


# Notifications

def build_notification(tile, port, info, sequence, timestamp):
    fields = split_req_info(info)
    return ((port & 7) << 61 | (tile & 7) << 58 | (port & 7) << 55 | fields["group"] << 48
            | fields["class"] << 46 | fields["severity"] << 44 | fields["vc"] << 41 | fields["count"] << 29
            | fields["vc_level"] << 23 | (sequence & 0x7F) << 16 | (timestamp & 0xFFFF))


def split_notification(word):
    return {
        "target_port": (word >> 61) & 7,
        "source_tile": (word >> 58) & 7,
        "source_port": (word >> 55) & 7,
        "group": (word >> 48) & 0x7F,
        "class": (word >> 46) & 3,
        "severity": (word >> 44) & 3,
        "vc": (word >> 41) & 7,
        "count": (word >> 29) & 0xFFF,
        "vc_level": (word >> 23) & 0x3F,
        "sequence": (word >> 16) & 0x7F,
        "timestamp": word & 0xFFFF,
    }


def cut_info(word):
    return ((word >> 48) & 0x7F) | ((word >> 46) & 3) << 7 | ((word >> 44) & 3) << 9 | ((word >> 36) & 0x1F) << 11


# Arbiter and suppression table

class SuppressionArbiter:
    """Round-robin arbiter with the suppression table and expiry broadcast, one call of `cycle` per clock cycle."""

    def __init__(self, interval=1000, enable=True, tile=0):
        self.interval = interval
        self.enable = enable
        self.tile = tile
        self.time = 0
        self.suppressed = [False] * GROUPS
        self.expired = [False] * GROUPS
        self.expiry = [0] * GROUPS
        self.port_pointer = 0
        self.group_pointer = 0
        self.sequence = 0
        self.sent = 0
        self.dropped = 0
        self.broadcasts = 0
        # Broadcast registers (events of the cycle before) and their second stage (two cycles before)
        self.sent_group = None
        self.expire_group = None
        self.sent_before = None
        self.expire_before = None

    def qualify(self, group, partition_bit):
        """Suppressed bit of a request from the partition's req_suppressed and the last two cycles' broadcasts."""
        if self.sent_group == group:
            return True
        if self.expire_group == group:
            return False
        if self.sent_before == group:
            return True
        if self.expire_before == group:
            return False
        return partition_bit

    def cycle(self, requests, occupancy=0, partition_bits=None):
        """requests: {port: req_info}. Returns (grants, notification or None, broadcast group or None).

        grants maps each granted port to "sent" or "dropped". The broadcast group is the one chosen in this cycle,
        which leaves on expire_group from the next edge. With partition_bits ({port: req_suppressed}), each request
        is qualified as the top does it, by `qualify`, which must equal the table's bit.
        """
        grants = {}
        for port, info in requests.items():
            group = info & 0x7F
            suppressed = self.suppressed[group]
            if partition_bits is not None:
                qualified = self.qualify(group, partition_bits[port])
                if qualified != suppressed:
                    raise AssertionError(f"port {port} group {group} at time {self.time}: qualified {qualified}, "
                                         f"table {suppressed}")
            if suppressed:
                grants[port] = "dropped"
                self.dropped += 1

        notification = None
        winner = None
        if self.enable and occupancy < OUTPUT_BUFFER_DEPTH:
            for offset in range(PORTS):
                port = (self.port_pointer + offset) % PORTS
                if port in requests and port not in grants:
                    winner = port
                    break
        if winner is not None:
            info = requests[winner]
            grants[winner] = "sent"
            notification = build_notification(self.tile, winner, info, self.sequence, self.time)
            self.sequence = (self.sequence + 1) & 0x7F
            self.sent += 1
            self.port_pointer = (winner + 1) % PORTS

        broadcast = None
        for offset in range(GROUPS):
            group = (self.group_pointer + offset) % GROUPS
            if self.expired[group]:
                broadcast = group
                break

        # End of cycle
        if broadcast is not None:
            self.suppressed[broadcast] = False
            self.expired[broadcast] = False
            self.group_pointer = (broadcast + 1) % GROUPS
            self.broadcasts += 1
        for group in range(GROUPS):
            if self.suppressed[group] and not self.expired[group] and self.expiry[group] == self.time:
                self.expired[group] = True
        if winner is not None:
            group = requests[winner] & 0x7F
            self.suppressed[group] = True
            self.expiry[group] = (self.time + max(self.interval, 1)) % TIME_MODULUS
        self.sent_before = self.sent_group
        self.expire_before = self.expire_group
        self.sent_group = None if winner is None else requests[winner] & 0x7F
        self.expire_group = broadcast
        self.time = (self.time + 1) % TIME_MODULUS
        return grants, notification, broadcast
