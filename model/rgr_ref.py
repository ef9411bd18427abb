"""Merganser-RGR port reference model"""

from dataclasses import dataclass, field

PSN_BITS = 24
PSN_MOD = 1 << PSN_BITS
PSN_HALF = 1 << (PSN_BITS - 1)
GET_OPCODE = 0x0C

# An eviction reaches replay-valid within 16 core cycles. A port cycle is never
# shorter than four core cycles, so four port cycles always cover it.
EVICTION_PORT_CYCLES = 4

# A duplicate taken this close to the last beat of its first response may be
# dropped or replayed.
DUPLICATE_BAND = 2

# An ACK already on the channel when a NAK is queued may still go first.
NAK_PRECEDENCE_SLACK = 2

COUNTERS = ("GETS", "DUPLICATES", "DUP_DROPS", "REPLAYS", "REFETCHES", "NAKS", "DROPS")


class ReferenceMismatch(Exception):
    pass


def psn_distance(psn, base):
    return (psn - base) % PSN_MOD


def psn_at_least(psn, floor):
    return psn_distance(psn, floor) < PSN_HALF


def pack_header(psn, address, opcode=GET_OPCODE, reserved=0):
    return (psn % PSN_MOD) | (address << 24) | (opcode << 65) | (reserved << 73)


def unpack_header(header):
    psn = header & (PSN_MOD - 1)
    address = (header >> 24) & ((1 << 41) - 1)
    opcode = (header >> 65) & 0xFF
    reserved = header >> 73
    return psn, address, opcode, reserved


@dataclass
class Replay:
    psn: int
    address: int
    taken: int
    new_before: int
    optional: bool
    source: str = "pending"
    done: bool = False
    dropped: bool = False


@dataclass
class Due:
    kind: str
    created: int
    psn: int
    ready_cycles: int = 0
    reported: bool = False


@dataclass
class Expectation:
    new_responses: list = field(default_factory=list)
    replays: list = field(default_factory=list)
    naks: list = field(default_factory=list)
    acks: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    replay_refetch_pairs: frozenset = frozenset()
    violations: list = field(default_factory=list)


class PortReference:
    """Observable behaviour of one port, fed with events in time order.

    Times are port cycles. Inputs are gets, evictions, ack_ready and resets.
    The outputs seen at the pins (response beats, ACK and NAK transfers) are
    fed back as well, so that the model checks them and settles free cases.
    """

    def __init__(self, window=256, ack_count=8, ack_timer=64, ack_latency=4):
        self.window = window
        self.ack_count = ack_count
        self.ack_timer = ack_timer
        self.ack_latency = ack_latency
        self.violations = []
        self.now = 0
        self.ack_ready = True
        self._clear()

    def _clear(self):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.expected = 0
        self.taken_since_reset = 0
        self.nak_queued_for = None
        self.lines = {}
        self.first_left = {}
        self.last_left = {}
        self.evictions = {}
        self.unsent_evictions = 0
        self.new_log = []
        self.next_new = 0
        self.replays = []
        self.pending_beat = None
        self.unacked = []
        self.last_ack = None
        self.ack_due = None
        self.nak_due = []
        self.nak_log = []
        self.ack_log = []

    def _fail(self, message):
        self.violations.append(f"t={self.now}: {message}")

    # Time

    def _advance(self, t):
        if t < self.now:
            raise ReferenceMismatch(f"event at {t} is earlier than {self.now}")
        while self.now < t:
            self.now += 1
            self._start_timer_ack()
            dues = self.nak_due + ([self.ack_due] if self.ack_due else [])
            for due in dues:
                if self.ack_ready:
                    due.ready_cycles += 1
                if due.ready_cycles > self.ack_latency and not due.reported:
                    due.reported = True
                    self._fail(f"{due.kind} for PSN {due.psn} is late (due from {due.created})")

    def _start_timer_ack(self):
        if self.ack_timer == 0 or self.ack_due or not self.unacked:
            return
        if self.now - self.unacked[0][0] >= self.ack_timer:
            self.ack_due = Due("timer ACK", self.now, (self.expected - 1) % PSN_MOD)

    def _start_count_ack(self, t):
        if self.ack_count == 0 or self.ack_due or len(self.unacked) < self.ack_count:
            return
        self.ack_due = Due("count ACK", t, self.unacked[self.ack_count - 1][1])

    # Inputs

    def reset(self, t):
        """rst_n or the port's soft reset, released at port cycle t."""
        self._advance(t)
        self._clear()

    def get(self, t, psn=0, address=0, opcode=GET_OPCODE, reserved=0, header=None):
        """Classify a get taken at port cycle t and return its case."""
        self._advance(t)
        if header is not None:
            psn, address, opcode, reserved = unpack_header(header)
        psn %= PSN_MOD
        if opcode != GET_OPCODE or reserved != 0:
            self.counters["DROPS"] += 1
            return "malformed"

        distance = psn_distance(psn, self.expected)
        if distance == 0:
            self._take_new(t, psn, address)
            return "new"
        if distance < PSN_HALF:
            self.counters["DROPS"] += 1
            if self.nak_queued_for != self.expected:
                self.nak_queued_for = self.expected
                self.nak_due.append(Due("NAK", t, self.expected))
            return "ahead"
        below = PSN_MOD - distance
        if below <= self.window and below <= self.taken_since_reset:
            return self._take_duplicate(t, psn)
        self.counters["DROPS"] += 1
        return "outside"

    def _take_new(self, t, psn, address):
        self.lines[psn] = address
        self.first_left[psn] = None
        self.last_left.pop(psn, None)
        self.evictions[psn] = []
        self.replays = [r for r in self.replays if r.psn != psn or r.done]
        self.new_log.append((psn, address))
        self.expected = (psn + 1) % PSN_MOD
        self.taken_since_reset = min(self.taken_since_reset + 1, self.window)
        self.counters["GETS"] += 1
        self.unacked.append((t, psn))
        self._start_count_ack(t)

    def _take_duplicate(self, t, psn):
        self.counters["DUPLICATES"] += 1
        outstanding = [r for r in self.replays if r.psn == psn and not r.done]
        if outstanding and not outstanding[-1].optional:
            self.counters["DUP_DROPS"] += 1
            return "dropped"

        left = self.first_left[psn]
        if left is not None and t >= left + DUPLICATE_BAND and not outstanding:
            optional = False
        else:
            optional = True
        replay = Replay(psn, self.lines[psn], t, len(self.new_log), optional)

        # Buffer or fabric, from the evictions of the line's slot
        evictions = self.evictions[psn]
        last_left = self.last_left.get(psn)
        if evictions:
            latest = evictions[-1]
            settled = latest + EVICTION_PORT_CYCLES <= t
            if settled and (last_left is None or latest >= last_left):
                replay.source = "refetch"
            else:
                replay.source = "either"
        self.replays.append(replay)
        return "free" if optional else "replayed"

    def evict(self, t, psn):
        """The slot that holds the line of PSN psn was granted again at port cycle t."""
        self._advance(t)
        psn %= PSN_MOD
        if psn not in self.evictions:
            return
        self.evictions[psn].append(t)
        if self.first_left[psn] is None:
            self.unsent_evictions += 1
        for replay in self.replays:
            if replay.psn == psn and not replay.done and replay.source == "pending":
                replay.source = "either"

    def set_ack_ready(self, t, level):
        self._advance(t)
        self.ack_ready = bool(level)

    # Outputs seen at the pins

    def response_beat(self, t, psn, last):
        """Check one response beat and return the line address it must carry."""
        self._advance(t)
        psn %= PSN_MOD
        if not last:
            if self.pending_beat is not None:
                self._fail(f"first beat of PSN {psn} while PSN {self.pending_beat} waits for its second")
            self.pending_beat = psn
        else:
            if self.pending_beat != psn:
                self._fail(f"second beat of PSN {psn} without its first")
            self.pending_beat = None
            self._line_left(t, psn)
        return self.lines.get(psn)

    def _line_left(self, t, psn):
        if self.next_new < len(self.new_log) and self.new_log[self.next_new][0] == psn:
            for replay in self.replays:
                if not replay.done and not replay.optional and self.next_new >= replay.new_before:
                    self._fail(f"new PSN {psn} left ahead of the replay of PSN {replay.psn}")
            self.next_new += 1
            self.first_left[psn] = t
            self.last_left[psn] = t

            # Settle duplicates that were taken well before this beat
            for replay in self.replays:
                if replay.psn == psn and not replay.done and replay.taken <= t - DUPLICATE_BAND:
                    replay.done = True
                    replay.dropped = True
                    self.counters["DUP_DROPS"] += 1
            return

        replay = next((r for r in self.replays if r.psn == psn and not r.done), None)
        if replay is None:
            if self.first_left.get(psn) is None:
                self._fail(f"PSN {psn} left out of PSN order")
            else:
                self._fail(f"PSN {psn} sent again with no duplicate outstanding")
            return
        if self.next_new > replay.new_before:
            later = self.new_log[replay.new_before][0]
            self._fail(f"replay of PSN {psn} left after new PSN {later}, taken after its duplicate")
        replay.done = True
        replay.optional = False
        self.last_left[psn] = t
        if replay.source == "pending":
            replay.source = "replay"

    def ack(self, t, nak, psn):
        """Check one transfer on the ack channel."""
        self._advance(t)
        psn %= PSN_MOD
        if nak:
            if not self.nak_due or self.nak_due[0].psn != psn:
                self._fail(f"NAK naming {psn} was not due")
                return
            self.nak_due.pop(0)
            self.nak_log.append(psn)
            self.counters["NAKS"] += 1
            return

        if self.nak_due and self.nak_due[0].ready_cycles > NAK_PRECEDENCE_SLACK:
            self._fail(f"ACK {psn} went ahead of the NAK naming {self.nak_due[0].psn}")
        if self.ack_due is None:
            self._fail(f"ACK {psn} with neither count nor timer reached")
        elif not psn_at_least(psn, self.ack_due.psn):
            self._fail(f"ACK {psn} does not cover PSN {self.ack_due.psn}")
        if self.last_ack is not None and not psn_at_least(psn, self.last_ack):
            self._fail(f"ACK {psn} is below the previous ACK {self.last_ack}")
        if not psn_at_least((self.expected - 1) % PSN_MOD, psn) or self.counters["GETS"] == 0:
            self._fail(f"ACK {psn} is above the highest PSN taken")

        self.ack_log.append(psn)
        self.last_ack = psn
        self.ack_due = None
        self.unacked = [(taken, p) for taken, p in self.unacked if not psn_at_least(psn, p)]
        self._start_count_ack(t)
        self._start_timer_ack()

    # Results

    def finish(self, t):
        """Close the run at port cycle t, once the port has drained."""
        self._advance(t)
        for psn, _ in self.new_log[self.next_new:]:
            self._fail(f"new PSN {psn} never left")
        for replay in self.replays:
            if not replay.done and not replay.optional:
                self._fail(f"replay of PSN {replay.psn} never left")
        for due in self.nak_due:
            self._fail(f"NAK naming {due.psn} never sent")
        if self.ack_due is not None:
            self._fail(f"{self.ack_due.kind} for PSN {self.ack_due.psn} never sent")
        return self.expectation()

    def expectation(self):
        """Expected outcome so far, with the free cases as sets."""
        result = Expectation()
        result.new_responses = list(self.new_log)
        result.replays = list(self.replays)
        result.naks = self.nak_log + [due.psn for due in self.nak_due]
        result.acks = list(self.ack_log)
        result.violations = list(self.violations)

        counters = {name: frozenset({value}) for name, value in self.counters.items()}
        unsettled = [r for r in self.replays if not r.done]
        sent = [r for r in self.replays if r.done and not r.dropped]
        drops = self.counters["DUP_DROPS"]
        counters["DUP_DROPS"] = frozenset(range(drops, drops + len(unsettled) + 1))

        replays = sum(1 for r in sent if r.source in ("replay", "pending"))
        refetches = sum(1 for r in sent if r.source == "refetch")
        either = sum(1 for r in sent if r.source == "either")
        pairs = set()
        for from_buffer in range(either + 1):
            for extra in range(self.unsent_evictions + 1):
                pairs.add((replays + from_buffer, refetches + either - from_buffer + extra))
        result.replay_refetch_pairs = frozenset(pairs)
        counters["REPLAYS"] = frozenset(pair[0] for pair in pairs)
        counters["REFETCHES"] = frozenset(pair[1] for pair in pairs)
        result.counters = counters
        return result


def run(events, **config):
    """Feed (time, kind, ...) events in time order and return the expectation.

    Kinds: ("get", psn, address[, opcode, reserved]), ("header", value),
    ("evict", psn), ("beat", psn, last), ("ack", nak, psn),
    ("ack_ready", level), ("reset",), ("finish",).
    """
    model = PortReference(**config)
    for t, kind, *args in sorted(events, key=lambda event: event[0]):
        if kind == "get":
            model.get(t, *args)
        elif kind == "header":
            model.get(t, header=args[0])
        elif kind == "evict":
            model.evict(t, *args)
        elif kind == "beat":
            model.response_beat(t, *args)
        elif kind == "ack":
            model.ack(t, *args)
        elif kind == "ack_ready":
            model.set_ack_ready(t, *args)
        elif kind == "reset":
            model.reset(t)
        elif kind == "finish":
            return model.finish(t)
        else:
            raise ValueError(f"unknown event kind {kind}")
    return model.expectation()
