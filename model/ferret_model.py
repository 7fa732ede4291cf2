# Transaction-level reference model of Ferret-TMR

from collections import deque
from dataclasses import dataclass, field

WAYS = 12
SLOTS = 256
SHARDS = 4
PORTS = 8
WINDOW = 256
QUEUE_DEPTH = 128
MIG_NUMBERS = 16
TOMBSTONES = 2
OWED_MAX = 0xFFFF
TICK_MASK = 0xFFFFFF
WORD_MASK = 0xFFFFFFFF
PRESCALE_MIN = 64
PRESCALE_MAX = 4096

STATUS_ARMED = 0
STATUS_RETRY = 1
STATUS_FULL = 2

# Register map
CTRL = 0x000
PRESCALE = 0x004
TICK = 0x008
OWED = 0x00C
STATUS = 0x010
ERROR = 0x014
COUNTERS = {
    0x020: "ARMS",
    0x024: "MIGRATIONS",
    0x028: "CANCELS",
    0x02C: "MISSES",
    0x030: "DROPS",
    0x034: "EXPIRIES",
    0x038: "LATE",
    0x03C: "SEARCHES",
    0x040: "RETRIES",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}

CTRL_TICK_EN = 1 << 0
CTRL_REQ_EN = 1 << 1
STATUS_READY = 1 << 0
STATUS_OPEN = 1 << 1
ERROR_DROP = 1 << 0
ERROR_TOMB_FULL = 1 << 1
ERROR_OWED_SAT = 1 << 2


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def flow_hash(flow):
    shard = 0
    for pair in range(16):
        shard ^= (flow >> (2 * pair)) & 3
    return shard


def expiry_port(context):
    return field_of(context, 39, 37)


# Request, handle, response and event formats

@dataclass(frozen=True)
class Handle:
    lap: int
    migrated: bool
    shard: int
    slot: int
    index: int

    def encode(self):
        return (
            (self.lap << 15)
            | (int(self.migrated) << 14)
            | (self.shard << 12)
            | (self.slot << 4)
            | self.index
        )

    @staticmethod
    def decode(value):
        return Handle(
            lap=field_of(value, 16, 15),
            migrated=bool(field_of(value, 14, 14)),
            shard=field_of(value, 13, 12),
            slot=field_of(value, 11, 4),
            index=field_of(value, 3, 0),
        )


@dataclass(frozen=True)
class Arm:
    tag: int
    delay: int
    flow: int
    context: int

    def encode(self):
        return (
            (self.tag << 90)
            | ((self.delay - 1) << 82)
            | (self.flow << 40)
            | self.context
        )


@dataclass(frozen=True)
class Cancel:
    handle: int
    context: int

    def encode(self):
        return (1 << 95) | (self.handle << 72) | self.context


def decode_request(data):
    if field_of(data, 95, 95):
        return Cancel(handle=field_of(data, 88, 72), context=field_of(data, 39, 0))
    return Arm(
        tag=field_of(data, 94, 90),
        delay=field_of(data, 89, 82) + 1,
        flow=field_of(data, 71, 40),
        context=field_of(data, 39, 0),
    )


@dataclass(frozen=True)
class Response:
    tag: int
    status: int
    handle: int

    def encode(self):
        return (self.tag << 19) | (self.status << 17) | self.handle

    @staticmethod
    def decode(value):
        return Response(
            tag=field_of(value, 23, 19),
            status=field_of(value, 18, 17),
            handle=field_of(value, 16, 0),
        )


@dataclass(frozen=True)
class Event:
    deadline: int
    context: int

    def encode(self):
        return ((self.deadline & TICK_MASK) << 40) | self.context

    @staticmethod
    def decode(value):
        return Event(deadline=field_of(value, 63, 40), context=field_of(value, 39, 0))


@dataclass
class Record:
    """One line of a trace. tick is the newest tick due when the record was seen."""

    kind: str
    tick: int
    port: int = None
    data: int = None
    edge: bool = False
    values: dict = None


# Wheel state

@dataclass
class Timer:
    ident: int
    home: int
    deadline: int
    context: int
    migrated: bool = False
    number: int = None
    shard: int = None
    way: int = None

    @property
    def slot(self):
        return self.deadline % SLOTS

    @property
    def lap(self):
        return (self.deadline >> 8) & 3

    def handle(self):
        index = self.number if self.migrated else self.way
        return Handle(self.lap, self.migrated, self.home, self.slot, index)


@dataclass
class Tombstone:
    number: int
    lap: int
    context: int
    deadline: int


@dataclass
class Shard:
    ways: dict = field(default_factory=dict)
    numbers: dict = field(default_factory=dict)
    tombstones: dict = field(default_factory=dict)
    freed: dict = field(default_factory=dict)

    def slot_ways(self, slot, ways):
        if slot not in self.ways:
            self.ways[slot] = [None] * ways
        return self.ways[slot]


@dataclass
class Delivered:
    tick: int
    port: int
    deadline: int
    context: int
    ident: int
    late: bool
    migrated: bool


@dataclass
class ArmPlan:
    status: int
    home: int
    deadline: int = None
    free: tuple = ()
    number: int = None


class FerretModel:
    def __init__(self, ways=WAYS, queue_depth=QUEUE_DEPTH, enable=True, auto_open=True):
        assert 4 <= ways <= 12
        self.ways = ways
        self.queue_depth = queue_depth
        self.auto_open = auto_open
        self.trace = []
        self._power_on()
        if enable:
            self.apb_write(CTRL, CTRL_TICK_EN | CTRL_REQ_EN)

    # Reset and status clear

    def _power_on(self):
        self.in_reset = False
        self.clearing = False
        self.ctrl = 0
        self.prescale = PRESCALE_MAX
        self.error = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.now = 0
        self.opened = 0
        self.is_open = False
        self.pending = []
        self.queues = [deque() for _ in range(PORTS)]
        self.ready = [True] * PORTS
        self.ring_held = False
        self.ring = [deque() for _ in range(SHARDS)]
        self.shards = [Shard() for _ in range(SHARDS)]
        self.timers = {}
        self.expired = {}
        self.delivered = []
        self.sequence = 0
        self.next_ident = 0

    def assert_reset(self):
        ready = self.ready
        self._power_on()
        self.ready = ready
        self.in_reset = True
        self._record("reset")

    def release_reset(self):
        self.in_reset = False
        self.clearing = True

    def finish_clear(self):
        self.clearing = False
        self._run()

    def reset(self):
        """Main reset, then the status clear, leaving CTRL at its reset value."""
        self.assert_reset()
        self.release_reset()
        self.finish_clear()

    def apb_reset(self):
        pass

    # Registers

    def apb_write(self, address, value):
        """Returns pslverr."""
        if self.in_reset or address % 4:
            return True
        value &= WORD_MASK

        if address == CTRL:
            self.ctrl = value & (CTRL_TICK_EN | CTRL_REQ_EN)
            self._run()
            return False

        if address == PRESCALE:
            if not PRESCALE_MIN <= value <= PRESCALE_MAX:
                return True
            self.prescale = value
            return False

        if address == ERROR:
            self.error &= ~value
            return False

        # Writes to the read-only registers are ignored without an error
        if address in (TICK, OWED, STATUS) or address in COUNTERS:
            return False

        return True

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        if self.in_reset or address % 4:
            return 0, True
        if address == CTRL:
            return self.ctrl, False
        if address == PRESCALE:
            return self.prescale, False
        if address == TICK:
            return self.opened & TICK_MASK, False
        if address == OWED:
            return min(self.owed, OWED_MAX), False
        if address == STATUS:
            ready = STATUS_READY if not self.clearing else 0
            is_open = STATUS_OPEN if self.is_open else 0
            return ready | is_open, False
        if address == ERROR:
            return self.error, False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]] & WORD_MASK, False
        return 0, True

    def read_counters(self):
        return {name: self.apb_read(address)[0] for address, name in COUNTERS.items()}

    def record_counters(self):
        values = self.read_counters()
        self._record("counters", values=values)
        return values

    @property
    def owed(self):
        return self.now - self.opened

    @property
    def accepting(self):
        return not self.in_reset and not self.clearing and bool(self.ctrl & CTRL_REQ_EN)

    # Requests

    def request(self, port, data, edge=False):
        """One request taken at a west port. Returns the Response, or None for a cancel.

        Raises RuntimeError when req_ready would be low, since the request is not taken.
        """
        if not self.accepting:
            raise RuntimeError("request not taken: in reset, clearing or REQ_EN low")
        self._record("request", port=port, data=data, edge=edge)
        request = decode_request(data)
        if isinstance(request, Cancel):
            self._cancel(request.handle, request.context)
            self._run()
            return None
        response = self._arm(request)
        self._record("response", port=port, data=response.encode())
        self._run()
        return response

    def arm(self, port, flow, delay, context, tag=0):
        assert 1 <= delay <= WINDOW
        return self.request(port, Arm(tag, delay, flow, context).encode())

    def cancel(self, port, handle, context):
        if isinstance(handle, Handle):
            handle = handle.encode()
        self.request(port, Cancel(handle, context).encode())

    def plan_arm(self, delay, flow, ahead=False):
        """What an arm would get now. ahead evaluates it after the next tick falls due and opens."""
        home = flow_hash(flow)
        if self.owed + delay > WINDOW:
            return ArmPlan(STATUS_RETRY, home)
        deadline = self.now + delay + int(ahead)
        ways = self.shards[home].slot_ways(deadline % SLOTS, self.ways)
        free = tuple(way for way in range(self.ways) if ways[way] is None)
        if free:
            return ArmPlan(STATUS_ARMED, home, deadline, free)
        number = self.shards[home].numbers.get(deadline % SLOTS, 0)
        if number >= MIG_NUMBERS:
            return ArmPlan(STATUS_FULL, home, deadline)
        return ArmPlan(STATUS_ARMED, home, deadline, (), number)

    def _arm(self, request, plan=None, way=None):
        if plan is None:
            plan = self.plan_arm(request.delay, request.flow)
        self.sequence += 1

        if plan.status != STATUS_ARMED:
            self.counters["RETRIES"] += 1
            return Response(request.tag, plan.status, 0)

        timer = Timer(self.next_ident, plan.home, plan.deadline, request.context)
        self.next_ident += 1
        self.timers[timer.ident] = timer
        self.counters["ARMS"] += 1
        home = self.shards[plan.home]

        # Native arm into the lowest free way
        if plan.free:
            timer.way = plan.free[0] if way is None else way
            timer.shard = plan.home
            home.slot_ways(timer.slot, self.ways)[timer.way] = timer
            return Response(request.tag, STATUS_ARMED, timer.handle().encode())

        # Full slot: number it and send it to the next shard
        timer.migrated = True
        timer.number = plan.number
        home.numbers[timer.slot] = plan.number + 1
        self.counters["MIGRATIONS"] += 1
        self.ring[plan.home].append(timer)
        if not self.ring_held:
            self._drain_ring(plan.home)
        return Response(request.tag, STATUS_ARMED, timer.handle().encode())

    def _cancel(self, handle_value, context):
        self.sequence += 1
        self.counters["CANCELS"] += 1
        handle = Handle.decode(handle_value)

        # Direct cancel
        if not handle.migrated:
            timer = None
            if handle.index < self.ways:
                timer = self.shards[handle.shard].slot_ways(handle.slot, self.ways)[handle.index]
            hit = (
                timer is not None
                and not timer.migrated
                and timer.context == context
                and timer.lap == handle.lap
            )
            if hit:
                self._free_way(timer)
                del self.timers[timer.ident]
                return timer
            self.counters["MISSES"] += 1
            return None

        # Forwarded cancel, resolved at the next station
        self.counters["SEARCHES"] += 1
        station = (handle.shard + 1) % SHARDS
        for timer in self.shards[station].slot_ways(handle.slot, self.ways):
            if timer is not None and timer.migrated and timer.number == handle.index \
                    and timer.lap == handle.lap and timer.context == context:
                self._free_way(timer)
                del self.timers[timer.ident]
                return timer

        deadline = self._handle_deadline(handle)
        if deadline > self.opened:
            tombstones = self.shards[station].tombstones.setdefault(handle.slot, [])
            if len(tombstones) < TOMBSTONES:
                tombstones.append(Tombstone(handle.index, handle.lap, context, deadline))
                return None
            self.error |= ERROR_TOMB_FULL
        self.counters["MISSES"] += 1
        return None

    def _handle_deadline(self, handle):
        """The deadline a handle names, taken as the one nearest above the last scanned tick."""
        low = handle.lap * SLOTS + handle.slot
        base = self.opened + WINDOW
        return base - ((base - low) % (4 * SLOTS))

    def _free_way(self, timer):
        shard = self.shards[timer.shard]
        shard.slot_ways(timer.slot, self.ways)[timer.way] = None
        shard.freed[(timer.slot, timer.way)] = self.sequence

    # Ring

    def hold_ring(self):
        """Keeps migrations waiting for the ring, as under heavy ring traffic."""
        self.ring_held = True

    def release_ring(self):
        self.ring_held = False
        for shard in range(SHARDS):
            self._drain_ring(shard)
        self._run()

    def _drain_ring(self, shard, deadline=None):
        keep = deque()
        while self.ring[shard]:
            timer = self.ring[shard].popleft()
            if deadline is None or timer.deadline == deadline:
                self._land(timer, (shard + 1) % SHARDS)
            else:
                keep.append(timer)
        self.ring[shard] = keep

    def _land(self, timer, station):
        shard = self.shards[station]
        tombstones = shard.tombstones.get(timer.slot, [])

        # A waiting tombstone drops the timer, even in a full slot
        for tombstone in tombstones:
            if (tombstone.number, tombstone.lap, tombstone.context) == \
                    (timer.number, timer.lap, timer.context):
                tombstones.remove(tombstone)
                del self.timers[timer.ident]
                return

        if timer.deadline <= self.opened:
            self.counters["LATE"] += 1
            self._expire(timer, late=True)
            return

        ways = shard.slot_ways(timer.slot, self.ways)
        for way in range(self.ways):
            if ways[way] is None:
                timer.shard = station
                timer.way = way
                ways[way] = timer
                return

        self.counters["DROPS"] += 1
        self.error |= ERROR_DROP
        del self.timers[timer.ident]

    # Ticks

    def advance(self, ticks=1):
        """ticks more ticks fall due (only while TICK_EN is set)."""
        for _ in range(ticks):
            if not self.ctrl & CTRL_TICK_EN or self.in_reset:
                continue
            if self.owed >= OWED_MAX:
                self.error |= ERROR_OWED_SAT
                continue
            self.now += 1
            self._record("due")
            self._run()

    def open_next(self):
        """Opens the next owed tick, for replay where the trace gives the opens."""
        if self.is_open or self.opened >= self.now:
            raise RuntimeError("no owed tick to open")
        self._open()
        self._run(opening=False)

    def _run(self, opening=True):
        while True:
            while self.is_open and self.pending and self._fill_queues() + self._deliver_ready():
                pass
            self._deliver_ready()
            if self.is_open and not self.pending:
                self.is_open = False
                self._record("close", data=self.opened)
            if self.is_open or self.opened >= self.now or self.clearing:
                return
            if not opening or not self.auto_open:
                return
            self._open()

    def _open(self):
        self.opened += 1
        self.is_open = True
        self.sequence += 1
        self._record("open", data=self.opened)
        tick = self.opened
        slot = tick % SLOTS

        # Scan every shard
        for shard in self.shards:
            ways = shard.slot_ways(slot, self.ways)
            for way in range(self.ways):
                timer = ways[way]
                if timer is not None and timer.deadline == tick:
                    ways[way] = None
                    shard.freed[(slot, way)] = self.sequence
                    self._expire(timer, late=False)
            shard.numbers.pop(slot, None)

        # Migrations of this tick still on the ring land late
        for home in range(SHARDS):
            self._drain_ring(home, deadline=tick)

        # Tombstones live until the ring has drained for the tick, then lapse uncounted
        for shard in self.shards:
            shard.tombstones.pop(slot, None)

    def _expire(self, timer, late):
        self.timers.pop(timer.ident, None)
        self.expired[timer.handle()] = (timer, self.opened)
        self.pending.append((timer, late))

    # Expiry ports

    def _fill_queues(self):
        moved = 0
        while self.pending:
            timer, late = self.pending[0]
            queue = self.queues[expiry_port(timer.context)]
            if self.queue_depth is not None and len(queue) >= self.queue_depth:
                break
            queue.append((timer, late))
            self.pending.pop(0)
            moved += 1
        return moved

    def _deliver_ready(self):
        return sum(len(self._deliver(port, None)) for port in range(PORTS) if self.ready[port])

    def _deliver(self, port, count):
        out = []
        queue = self.queues[port]
        while queue and (count is None or len(out) < count):
            timer, late = queue.popleft()
            event = Event(timer.deadline, timer.context)
            self.counters["EXPIRIES"] += 1
            self._record("event", port=port, data=event.encode())
            item = Delivered(self.now, port, timer.deadline, timer.context, timer.ident, late,
                             timer.migrated)
            self.delivered.append(item)
            out.append(item)
        return out

    def set_ready(self, port, ready):
        self.ready[port] = ready
        self._run()

    def deliver(self, port, count=1):
        """Events taken from a held port, one per exp_ready pulse."""
        out = []
        while len(out) < count and self.queues[port]:
            out += self._deliver(port, 1)
            self._run()
        return out

    # Views

    def events_by_tick(self):
        """{tick: {port: set of (deadline, context)}} of the events that left the east pins."""
        table = {}
        for item in self.delivered:
            ports = table.setdefault(item.tick, {})
            ports.setdefault(item.port, set()).add((item.deadline, item.context))
        return table

    def events_at(self, tick, port=None):
        items = [item for item in self.delivered if item.tick == tick]
        if port is not None:
            items = [item for item in items if item.port == port]
        return {(item.deadline, item.context) for item in items}

    def live_timers(self):
        return list(self.timers.values())

    def _record(self, kind, port=None, data=None, edge=False, values=None):
        self.trace.append(Record(kind, self.now, port, data, edge, values))


# Expiry port, cycle by cycle

EXPIRY_WINDOW = QUEUE_DEPTH


class PortQueue:
    """One expiry port's queue, clock edge by clock edge. Its store has a single port, which either reads
    toward the port or takes one write in a cycle. A read comes first while the store holds events and
    exp_ready is high, so a backlogged port sends one event every cycle even while events for it arrive.
    An arrival is taken only once its write costs no read: the store has run empty, or exp_ready is low.
    Until then it waits in the merge stage and its tick stays open."""

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.events = deque()

    def full(self):
        return len(self.events) >= self.depth

    def edge(self, ready, arrival=None):
        """Returns the event sent at this edge, or None, and whether the arrival was taken."""
        sent = self.events.popleft() if ready and self.events else None
        taken = arrival is not None and not self.full() and (not ready or not self.events)
        if taken:
            self.events.append(arrival)
        return sent, taken


def expiries_per_kcycle(queues, arrivals, cycles=EXPIRY_WINDOW):
    """Events sent per 1,000 cycles by queues with exp_ready high on every port, counted over cycles edges
    from the first event that leaves. arrivals[port] is a deque of the events still waiting for that port."""
    sent = 0
    for _ in range(cycles):
        for port, queue in enumerate(queues):
            waiting = arrivals[port][0] if arrivals[port] else None
            event, taken = queue.edge(True, waiting)
            if taken:
                arrivals[port].popleft()
            sent += event is not None
    return sent * 1000 // cycles
