# Reference model and trace checker tests

import copy
import random
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ferret_check import check_trace, dump_trace, load_trace  # noqa: E402
from ferret_model import (  # noqa: E402
    COUNTER_ADDRESS,
    CTRL,
    CTRL_REQ_EN,
    CTRL_TICK_EN,
    ERROR,
    ERROR_DROP,
    ERROR_OWED_SAT,
    ERROR_TOMB_FULL,
    OWED,
    PRESCALE,
    SHARDS,
    STATUS,
    STATUS_ARMED,
    STATUS_FULL,
    STATUS_OPEN,
    STATUS_READY,
    STATUS_RETRY,
    TICK,
    WAYS,
    Arm,
    Cancel,
    Event,
    EXPIRY_WINDOW,
    FerretModel,
    Handle,
    PortQueue,
    Record,
    Response,
    decode_request,
    expiries_per_kcycle,
    flow_hash,
)
from make_trace_cases import migrated_cancel  # noqa: E402


def flow_for(shard, serial=0):
    upper = (serial + 1) << 8
    return upper | (shard ^ flow_hash(upper))


def context(port, serial):
    return (port << 37) | serial


def fill_slot(model, shard, delay, count=None, port=0, first=0):
    if count is None:
        count = model.ways
    handles = []
    for serial in range(first, first + count):
        response = model.arm(port, flow_for(shard, serial), delay, context(port, serial))
        assert response.status == STATUS_ARMED
        handles.append(Handle.decode(response.handle))
    return handles


def counter(model, name):
    return model.apb_read(COUNTER_ADDRESS[name])[0]


def delivered(model):
    return [(item.deadline, item.context) for item in model.delivered]


def test_default_ways_follow_design_package():
    text = (ROOT / "rtl" / "ferret_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+WAYS\s*=\s*(\d+)\s*;", text)
    assert match, "WAYS not found in rtl/ferret_pkg.sv"
    assert WAYS == int(match.group(1)) == 12
    assert FerretModel().ways == WAYS


# Formats

def test_flow_hash_xors_bit_pairs():
    assert flow_hash(0) == 0
    assert flow_hash(0x1) == 1
    assert flow_hash(0b1101) == 1 ^ 3
    assert flow_hash(0xFFFFFFFF) == 0
    assert flow_hash(0x80000000) == 2
    for shard in range(4):
        for serial in range(20):
            assert flow_hash(flow_for(shard, serial)) == shard


def test_arm_decoded_from_raw_bits():
    data = 0
    data |= 0x15 << 90
    data |= 0xFF << 82
    data |= 0x3FF << 72
    data |= 0xDEADBEEF << 40
    data |= 0x12_3456_789A
    request = decode_request(data)
    assert request == Arm(tag=0x15, delay=256, flow=0xDEADBEEF, context=0x12_3456_789A)
    assert decode_request(Arm(3, 1, 7, 9).encode()) == Arm(3, 1, 7, 9)


def test_cancel_decoded_with_reserved_bits_ignored():
    handle = Handle(lap=2, migrated=True, shard=3, slot=0xA5, index=7).encode()
    data = (1 << 95) | (0x3F << 89) | (handle << 72) | (0xFFFFFFFF << 40) | 0x55
    assert decode_request(data) == Cancel(handle=handle, context=0x55)
    assert handle == (2 << 15) | (1 << 14) | (3 << 12) | (0xA5 << 4) | 7


def test_response_and_event_bits():
    model = FerretModel()
    raw = model.request(5, Arm(tag=0x1E, delay=3, flow=flow_for(2), context=context(6, 1)).encode())
    value = raw.encode()
    assert value >> 19 == 0x1E
    assert (value >> 17) & 3 == STATUS_ARMED
    handle = Handle.decode(value & 0x1FFFF)
    assert handle == Handle(lap=0, migrated=False, shard=2, slot=3, index=0)

    model.advance(3)
    event_record = [record for record in model.trace if record.kind == "event"][0]
    assert event_record.port == 6
    assert event_record.data >> 40 == 3
    assert event_record.data & ((1 << 40) - 1) == context(6, 1)
    assert Event.decode(event_record.data) == Event(3, context(6, 1))


# Storage

def test_arm_takes_lowest_free_way():
    model = FerretModel()
    handles = fill_slot(model, 1, 10, count=3)
    assert [handle.index for handle in handles] == [0, 1, 2]
    assert all(handle.shard == 1 and handle.slot == 10 and not handle.migrated for handle in handles)

    model.cancel(0, handles[1], context(0, 1))
    again = Handle.decode(model.arm(0, flow_for(1, 9), 10, context(0, 9)).handle)
    assert again.index == 1


def test_deadline_is_now_plus_delay():
    model = FerretModel()
    model.advance(300)
    near = Handle.decode(model.arm(0, flow_for(0), 1, context(0, 1)).handle)
    far = Handle.decode(model.arm(0, flow_for(0), 256, context(0, 2)).handle)
    assert (near.lap, near.slot) == ((301 >> 8) & 3, 301 % 256)
    assert (far.lap, far.slot) == ((556 >> 8) & 3, 556 % 256)
    model.advance(256)
    assert delivered(model) == [(301, context(0, 1)), (556, context(0, 2))]
    assert [item.tick for item in model.delivered] == [301, 556]


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_full_slot_migrates_to_next_shard(ways):
    for home in range(4):
        model = FerretModel(ways)
        fill_slot(model, home, 20)
        response = model.arm(0, flow_for(home, 50), 20, context(1, 50))
        handle = Handle.decode(response.handle)
        assert response.status == STATUS_ARMED
        assert handle == Handle(lap=0, migrated=True, shard=home, slot=20, index=0)
        station = model.shards[(home + 1) % 4]
        stored = station.ways[20][0]
        assert stored.migrated and stored.number == 0 and stored.context == context(1, 50)
        assert counter(model, "MIGRATIONS") == 1
        assert counter(model, "ARMS") == ways + 1

        model.advance(20)
        assert (20, context(1, 50)) in delivered(model)
        assert counter(model, "EXPIRIES") == ways + 1
        assert counter(model, "LATE") == 0


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_migration_dropped_when_next_slot_full(ways):
    model = FerretModel(ways)
    fill_slot(model, 1, 30, first=100)
    fill_slot(model, 0, 30)
    response = model.arm(0, flow_for(0, 50), 30, context(2, 50))
    assert Handle.decode(response.handle).migrated
    assert counter(model, "DROPS") == 1
    assert model.apb_read(ERROR)[0] & ERROR_DROP

    model.advance(30)
    assert (30, context(2, 50)) not in delivered(model)
    assert counter(model, "EXPIRIES") == 2 * ways


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_two_migrations_into_one_slot(ways):
    model = FerretModel(ways)
    fill_slot(model, 2, 40, count=ways - 1, first=100)
    fill_slot(model, 1, 40)
    first = Handle.decode(model.arm(0, flow_for(1, 60), 40, context(0, 60)).handle)
    second = Handle.decode(model.arm(0, flow_for(1, 61), 40, context(0, 61)).handle)
    assert (first.index, second.index) == (0, 1)
    assert first.migrated and second.migrated
    assert counter(model, "DROPS") == 1

    model.advance(40)
    assert (40, context(0, 60)) in delivered(model)
    assert (40, context(0, 61)) not in delivered(model)


# Cancels

def test_direct_cancel_clears_timer():
    model = FerretModel()
    handle = fill_slot(model, 3, 7, count=1)[0]
    model.cancel(4, handle, context(0, 0))
    model.advance(7)
    assert model.delivered == []
    assert counter(model, "CANCELS") == 1
    assert counter(model, "MISSES") == 0


@pytest.mark.parametrize("change", ["context", "lap", "way", "shard"])
def test_direct_cancel_misses(change):
    model = FerretModel()
    handle = fill_slot(model, 3, 7, count=1)[0]
    wrong_context = context(0, 0)
    if change == "context":
        wrong_context ^= 1
    if change == "lap":
        handle = Handle(handle.lap + 1, False, handle.shard, handle.slot, handle.index)
    if change == "way":
        handle = Handle(handle.lap, False, handle.shard, handle.slot, model.ways)
    if change == "shard":
        handle = Handle(handle.lap, False, 2, handle.slot, handle.index)
    model.cancel(0, handle, wrong_context)
    model.advance(7)
    assert delivered(model) == [(7, context(0, 0))]
    assert counter(model, "MISSES") == 1


def test_forwarded_cancel_clears_migrated_timer():
    model = FerretModel()
    fill_slot(model, 0, 9)
    handle = Handle.decode(model.arm(0, flow_for(0, 50), 9, context(3, 50)).handle)
    model.cancel(0, handle, context(3, 50))
    assert counter(model, "SEARCHES") == 1
    model.advance(9)
    assert (9, context(3, 50)) not in delivered(model)
    assert counter(model, "MISSES") == 0


def test_tombstone_drops_timer_that_arrives_later():
    model = FerretModel()
    fill_slot(model, 2, 9)
    model.hold_ring()
    handle = Handle.decode(model.arm(0, flow_for(2, 50), 9, context(3, 50)).handle)
    model.cancel(0, handle, context(3, 50))
    assert len(model.shards[3].tombstones[9]) == 1
    model.release_ring()
    assert model.shards[3].tombstones[9] == []
    model.advance(9)
    assert (9, context(3, 50)) not in delivered(model)
    assert counter(model, "MISSES") == 0
    assert counter(model, "DROPS") == 0


def test_unused_tombstone_lapses_uncounted():
    model = FerretModel()
    fill_slot(model, 1, 9)
    model.hold_ring()
    handle = Handle.decode(model.arm(0, flow_for(1, 50), 9, context(3, 50)).handle)
    model.cancel(0, handle, context(3, 51))
    model.release_ring()
    assert counter(model, "MISSES") == 0
    model.advance(9)
    assert (9, context(3, 50)) in delivered(model)
    assert model.shards[2].tombstones.get(9, []) == []
    assert counter(model, "MISSES") == 0


def test_third_tombstone_sets_tomb_full():
    model = FerretModel()
    fill_slot(model, 0, 12)
    model.hold_ring()
    handles = [Handle.decode(model.arm(0, flow_for(0, 50 + n), 12, context(1, 50 + n)).handle)
               for n in range(3)]
    for n, handle in enumerate(handles):
        model.cancel(0, handle, context(1, 50 + n))
    assert counter(model, "MISSES") == 1
    assert model.apb_read(ERROR)[0] & ERROR_TOMB_FULL
    model.release_ring()
    model.advance(12)
    migrated = [entry for entry in delivered(model) if entry[1] >= context(1, 50)]
    assert migrated == [(12, context(1, 52))]


def test_late_expiry_in_its_own_tick():
    model = FerretModel()
    fill_slot(model, 3, 5)
    model.hold_ring()
    model.arm(0, flow_for(3, 50), 5, context(4, 50))
    model.advance(5)
    late = [item for item in model.delivered if item.late]
    assert [(item.tick, item.deadline, item.context) for item in late] == [(5, 5, context(4, 50))]
    assert counter(model, "LATE") == 1


def test_tombstone_kept_until_ring_drains_for_tick():
    model = FerretModel()
    fill_slot(model, 3, 5)
    model.hold_ring()
    handle = Handle.decode(model.arm(0, flow_for(3, 50), 5, context(4, 50)).handle)
    model.advance(4)
    model.cancel(0, handle, context(4, 50))
    model.advance(1)
    assert (5, context(4, 50)) not in delivered(model)
    assert counter(model, "LATE") == 0
    assert counter(model, "MISSES") == 0


# Ticks, queues and owed ticks

def test_ticks_open_in_order():
    model = FerretModel()
    model.advance(5)
    opens = [record.data for record in model.trace if record.kind == "open"]
    closes = [record.data for record in model.trace if record.kind == "close"]
    assert opens == closes == [1, 2, 3, 4, 5]
    assert model.apb_read(TICK)[0] == 5
    assert model.apb_read(OWED)[0] == 0
    assert model.apb_read(STATUS)[0] == STATUS_READY


def hold_tick_open(model, port=0, first_deadline=96):
    """Fills whole slots for a held port, tick by tick, until its queue overflows in the last tick,
    which stays open. Returns that tick and the number of timers armed."""
    per_tick = SHARDS * model.ways
    ticks = model.queue_depth // per_tick + 1
    model.set_ready(port, False)
    for deadline in range(first_deadline, first_deadline + ticks):
        for shard in range(SHARDS):
            for serial in range(model.ways):
                flow = flow_for(shard, 1000 * deadline + serial)
                value = context(port, (deadline << 8) | (shard << 4) | serial)
                assert model.arm(port, flow, deadline - model.now, value).status == STATUS_ARMED
    held = first_deadline + ticks - 1
    model.advance(held - model.now)
    assert (model.opened, model.is_open, model.owed) == (held, True, 0)
    return held, ticks * per_tick


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_full_queue_keeps_tick_open_and_owes_ticks(ways):
    model = FerretModel(ways)
    held, armed = hold_tick_open(model)
    assert armed > 128
    assert model.apb_read(TICK)[0] == held
    assert model.apb_read(STATUS)[0] == STATUS_READY | STATUS_OPEN
    assert len(model.queues[0]) == 128

    model.advance(50)
    assert model.apb_read(OWED)[0] == 50
    assert model.apb_read(TICK)[0] == held

    taken = model.deliver(0, armed + 1)
    assert len(taken) == armed
    assert [item.deadline for item in taken] == sorted(item.deadline for item in taken)
    assert model.apb_read(OWED)[0] == 0
    assert model.apb_read(TICK)[0] == held + 50
    assert counter(model, "EXPIRIES") == armed
    assert all(item.tick == held + 50 for item in taken)


def test_single_port_backlog_drains_in_deadline_order():
    model = FerretModel()
    model.set_ready(7, False)
    for deadline in (3, 4, 5):
        for shard in range(4):
            model.arm(0, flow_for(shard, deadline), deadline, context(7, deadline * 10 + shard))
    model.advance(6)
    assert model.delivered == []
    model.set_ready(7, True)
    assert [item.deadline for item in model.delivered] == [3] * 4 + [4] * 4 + [5] * 4
    assert model.events_at(6, 7) == {(d, context(7, d * 10 + s)) for d in (3, 4, 5) for s in range(4)}


# Expiry port, cycle by cycle

def filled_queue(arrivals):
    queue = PortQueue()
    while not queue.full():
        sent, taken = queue.edge(False, arrivals[0])
        assert sent is None and taken
        arrivals.popleft()
    return queue


def test_backlogged_port_sends_every_cycle_while_events_arrive():
    arrivals = deque(range(300))
    queue = filled_queue(arrivals)
    assert len(queue.events) == 128 and arrivals[0] == 128

    sent = []
    taken_at = []
    for cycle in range(300):
        event, taken = queue.edge(True, arrivals[0] if arrivals else None)
        if taken:
            taken_at.append(cycle)
            arrivals.popleft()
        if event is not None:
            sent.append(event)
        else:
            break
    assert sent == list(range(300))

    # Arrivals wait until the store has run empty, then pass straight through
    assert taken_at[0] == 127
    assert taken_at == list(range(127, 299))


def test_held_port_takes_arrivals_until_full():
    queue = PortQueue()
    for n in range(130):
        sent, taken = queue.edge(False, n)
        assert sent is None
        assert taken == (n < 128)
    assert list(queue.events) == list(range(128))


def test_arrivals_taken_only_while_ready_is_low():
    arrivals = deque(range(1000))
    queue = filled_queue(arrivals)
    sent = []
    for cycle in range(600):
        ready = cycle % 3 != 2
        stored = len(queue.events)
        event, taken = queue.edge(ready, arrivals[0])
        if taken:
            assert not ready or stored == 1
            arrivals.popleft()
        if event is not None:
            sent.append(event)
    assert sent == list(range(len(sent)))
    assert len(sent) == 400


def test_full_queues_reach_goal_over_window():
    arrivals = [deque(range(port * 1000, port * 1000 + 200)) for port in range(8)]
    queues = [filled_queue(arrivals[port]) for port in range(8)]
    assert EXPIRY_WINDOW == 128
    assert expiries_per_kcycle(queues, arrivals) == 8000
    assert all(len(waiting) == 71 for waiting in arrivals)

    # A port whose queue and arrivals run out inside the window falls short
    arrivals = [deque() for _ in range(8)]
    queues = [PortQueue() for _ in range(8)]
    for port, queue in enumerate(queues):
        queue.events.extend(range(128 if port else 100))
    assert expiries_per_kcycle(queues, arrivals) == (7 * 128 + 100) * 1000 // 128


def test_owed_saturates():
    model = FerretModel()
    hold_tick_open(model, first_deadline=2)
    model.advance(0xFFFF + 10)
    assert model.apb_read(OWED)[0] == 0xFFFF
    assert model.apb_read(ERROR)[0] & ERROR_OWED_SAT


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_tick_enable_cleared_holds_time_but_opens_owed(ways):
    model = FerretModel(ways)
    held, armed = hold_tick_open(model, first_deadline=2)
    model.advance(3)
    assert model.apb_read(OWED)[0] == 3
    model.apb_write(CTRL, CTRL_REQ_EN)
    model.advance(10)
    assert model.now == held + 3
    model.set_ready(0, True)
    assert model.apb_read(TICK)[0] == held + 3
    assert model.apb_read(OWED)[0] == 0
    assert counter(model, "EXPIRIES") == armed


def test_arm_retried_when_owed_plus_delay_passes_window():
    model = FerretModel()
    hold_tick_open(model, first_deadline=2)
    model.advance(6)
    assert model.owed == 6
    assert model.arm(1, flow_for(0), 250, context(1, 1)).status == STATUS_ARMED
    retry = model.arm(1, flow_for(0), 251, context(1, 2))
    assert retry == Response(0, STATUS_RETRY, 0)
    assert counter(model, "RETRIES") == 1
    assert len(model.live_timers()) == 1


# Registers

def test_register_reset_values():
    model = FerretModel(enable=False)
    expected = {CTRL: 0, PRESCALE: 4096, TICK: 0, OWED: 0, STATUS: STATUS_READY, ERROR: 0}
    for address, value in expected.items():
        assert model.apb_read(address) == (value, False)
    for address in COUNTER_ADDRESS.values():
        assert model.apb_read(address) == (0, False)


def test_prescale_range():
    model = FerretModel()
    assert model.apb_write(PRESCALE, 63) is True
    assert model.apb_read(PRESCALE)[0] == 4096
    assert model.apb_write(PRESCALE, 4097) is True
    assert model.apb_write(PRESCALE, 64) is False
    assert model.apb_read(PRESCALE)[0] == 64
    assert model.apb_write(PRESCALE, 4096) is False
    assert model.apb_read(PRESCALE)[0] == 4096


@pytest.mark.parametrize("address", [0x018, 0x01C, 0x044, 0xFFC, 0x002])
def test_unlisted_address_gives_pslverr(address):
    model = FerretModel()
    assert model.apb_read(address) == (0, True)
    assert model.apb_write(address, 1) is True


def test_read_only_write_ignored():
    model = FerretModel()
    model.advance(3)
    assert model.apb_write(TICK, 0) is False
    assert model.apb_write(COUNTER_ADDRESS["ARMS"], 5) is False
    assert model.apb_read(TICK)[0] == 3
    assert counter(model, "ARMS") == 0


def test_error_bits_clear_on_write_one():
    model = FerretModel()
    model.error = ERROR_DROP | ERROR_TOMB_FULL
    assert model.apb_write(ERROR, ERROR_DROP) is False
    assert model.apb_read(ERROR)[0] == ERROR_TOMB_FULL
    model.apb_write(ERROR, 0)
    assert model.apb_read(ERROR)[0] == ERROR_TOMB_FULL


def test_request_enable():
    model = FerretModel(enable=False)
    with pytest.raises(RuntimeError):
        model.arm(0, 0, 1, 0)
    model.advance(5)
    assert model.now == 0
    model.apb_write(CTRL, CTRL_REQ_EN | CTRL_TICK_EN)
    assert model.arm(0, 0, 1, 0).status == STATUS_ARMED


# Resets

def test_main_reset_loses_every_timer():
    model = FerretModel()
    fill_slot(model, 0, 10)
    model.arm(0, flow_for(0, 50), 10, context(0, 50))
    model.advance(4)
    model.apb_write(PRESCALE, 100)

    model.assert_reset()
    assert model.apb_read(CTRL) == (0, True)
    assert model.apb_write(CTRL, 3) is True
    with pytest.raises(RuntimeError):
        model.arm(0, 0, 1, 0)
    model.release_reset()
    assert model.apb_read(STATUS) == (0, False)
    with pytest.raises(RuntimeError):
        model.arm(0, 0, 1, 0)
    model.finish_clear()

    assert model.apb_read(PRESCALE)[0] == 4096
    assert model.apb_read(TICK)[0] == 0
    assert all(value == 0 for value in model.read_counters().values())
    model.apb_write(CTRL, CTRL_TICK_EN | CTRL_REQ_EN)
    model.advance(300)
    assert model.delivered == []


def test_apb_reset_alone_changes_nothing():
    model = FerretModel()
    model.apb_write(PRESCALE, 200)
    model.arm(0, 0, 4, 0)
    model.apb_reset()
    assert model.apb_read(PRESCALE)[0] == 200
    assert counter(model, "ARMS") == 1


# Design review cases that apply at transaction level

def test_r1_delay_1_and_256_around_every_tick():
    model = FerretModel()
    armed = []
    for tick in range(300):
        for delay in (1, 256):
            response = model.arm(tick % 8, flow_for(tick % 4, tick), delay, context(tick % 8, tick * 2 + delay))
            assert response.status == STATUS_ARMED
            armed.append((model.now + delay, context(tick % 8, tick * 2 + delay)))
        model.advance(1)
    model.advance(256)
    assert sorted(delivered(model)) == sorted(armed)
    assert all(item.tick == item.deadline for item in model.delivered)


def test_r2_cancels_match_while_ticks_owed():
    model = FerretModel()
    hold_tick_open(model, first_deadline=2)
    model.advance(20)
    deadline = model.now + 30
    handle = Handle.decode(model.arm(1, flow_for(2), 30, context(1, 7)).handle)
    assert handle.slot == deadline % 256
    model.advance(3)
    model.cancel(1, handle, context(1, 7))
    model.set_ready(0, True)
    model.advance(40)
    assert model.opened > deadline
    assert (deadline, context(1, 7)) not in delivered(model)
    assert counter(model, "MISSES") == 0


def test_r3_migrated_cancel_just_before_its_tick():
    for held in (False, True):
        model = FerretModel()
        fill_slot(model, 1, 20)
        if held:
            model.hold_ring()
        handle = Handle.decode(model.arm(0, flow_for(1, 50), 20, context(5, 50)).handle)
        model.advance(19)
        model.cancel(0, handle, context(5, 50))
        model.advance(1)
        assert (20, context(5, 50)) not in delivered(model)
        assert counter(model, "MISSES") == 0


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_r4_one_slot_full_in_every_shard(ways):
    model = FerretModel(ways)
    for shard in range(4):
        fill_slot(model, shard, 50, first=shard * 100)
    for shard in range(4):
        response = model.arm(0, flow_for(shard, 1000), 50, context(0, 1000 + shard))
        assert Handle.decode(response.handle).migrated
    assert counter(model, "DROPS") == 4
    model.advance(50)
    assert len(model.delivered) == 4 * ways


def test_r5_no_unarmed_expiry_after_reset_in_traffic():
    model = FerretModel()
    generator = random.Random(5)
    for _ in range(200):
        model.arm(generator.randrange(8), generator.getrandbits(32), generator.randint(1, 256),
                  generator.getrandbits(40))
        if generator.random() < 0.2:
            model.advance(1)
    model.reset()
    model.apb_write(CTRL, CTRL_TICK_EN | CTRL_REQ_EN)
    model.arm(0, flow_for(1), 3, context(0, 77))
    model.advance(600)
    assert delivered(model) == [(3, context(0, 77))]


def test_r6_cancel_one_of_several_migrated_timers():
    for held in (False, True):
        model = FerretModel()
        fill_slot(model, 2, 33)
        if held:
            model.hold_ring()
        shared = context(6, 0x55)
        handles = [Handle.decode(model.arm(0, flow_for(2, 50 + n), 33, shared | (n << 30)).handle)
                   for n in range(3)]
        assert [handle.index for handle in handles] == [0, 1, 2]
        model.cancel(0, handles[1], shared | (1 << 30))
        model.release_ring()
        model.advance(33)
        migrated = sorted(entry for entry in delivered(model) if entry[1] & 0xFF == 0x55)
        assert migrated == [(33, shared), (33, shared | (2 << 30))]


# Second review of the plan: specified outcomes

def test_case1_late_forwarded_cancel_only_misses():
    model = FerretModel()
    fill_slot(model, 0, 5)
    a = Handle.decode(model.arm(0, flow_for(0, 50), 5, context(1, 50)).handle)
    assert (a.migrated, a.index) == (True, 0)
    model.advance(5)
    assert (5, context(1, 50)) in delivered(model)

    model.cancel(0, a, context(1, 50))
    assert model.shards[1].tombstones.get(5, []) == []
    assert counter(model, "MISSES") == 1

    fill_slot(model, 0, 256, first=200)
    b = Handle.decode(model.arm(0, flow_for(0, 60), 256, context(1, 60)).handle)
    assert (b.migrated, b.index, b.slot) == (True, 0, 5)
    model.advance(256)
    assert (261, context(1, 60)) in delivered(model)


def test_case2_owed_ticks_count_toward_deadline():
    model = FerretModel()
    hold_tick_open(model)
    model.advance(50)
    assert model.apb_read(OWED)[0] == 50

    deadline = model.now + 10
    handle = Handle.decode(model.arm(2, flow_for(1), 10, context(2, 1)).handle)
    assert (handle.lap, handle.slot) == ((deadline >> 8) & 3, deadline % 256)
    assert model.arm(2, flow_for(1), 207, context(2, 2)).status == STATUS_RETRY
    assert model.arm(2, flow_for(1), 206, context(2, 3)).status == STATUS_ARMED

    model.set_ready(0, True)
    assert all(entry[1] != context(2, 1) for entry in delivered(model))
    model.advance(10)
    assert [item.tick for item in model.delivered if item.context == context(2, 1)] == [deadline]


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_case3_tombstone_spares_native_timer(ways):
    for held in (False, True):
        model = FerretModel(ways)
        native = Handle.decode(model.arm(0, flow_for(1, 500), 256, context(3, 500)).handle)
        assert (native.shard, native.slot, native.index) == (1, 0, 0)
        fill_slot(model, 0, 256)
        if held:
            model.hold_ring()
        migrated = Handle.decode(model.arm(0, flow_for(0, 50), 256, context(3, 0)).handle)
        assert (migrated.migrated, migrated.index, migrated.slot) == (True, 0, 0)

        # A direct cancel never reaches a migrated-in way
        if not held:
            model.cancel(0, Handle(1, False, 1, 0, 1), context(3, 0))
            assert model.shards[1].ways[0][1] is not None

        # Held, the tombstone for number 0 is still waiting when slot 0 is scanned
        model.cancel(0, migrated, context(3, 0))
        model.advance(256)
        model.release_ring()
        assert (256, context(3, 500)) in delivered(model)
        assert all(entry[1] != context(3, 0) for entry in delivered(model))
        assert len(model.delivered) == ways + 1
        assert counter(model, "MISSES") == int(not held)


def test_case4_migration_numbers_never_reused_before_scan():
    model = FerretModel()
    fill_slot(model, 3, 70)
    first = Handle.decode(model.arm(0, flow_for(3, 50), 70, context(0, 50)).handle)
    model.cancel(0, first, context(0, 50))
    numbers = [Handle.decode(model.arm(0, flow_for(3, 51 + n), 70, context(0, 51 + n)).handle).index
               for n in range(15)]
    assert numbers == list(range(1, 16))
    full = model.arm(0, flow_for(3, 99), 70, context(0, 99))
    assert full == Response(0, STATUS_FULL, 0)
    assert counter(model, "RETRIES") == 1

    model.advance(70)
    fill_slot(model, 3, 256, first=300)
    again = Handle.decode(model.arm(0, flow_for(3, 400), 256, context(0, 400)).handle)
    assert (again.index, again.slot, again.lap) == (0, 70, 1)
    model.advance(256)
    assert (326, context(0, 400)) in delivered(model)


def test_case5_third_migrated_cancel_with_tombstones_in_use():
    model = FerretModel()
    fill_slot(model, 0, 90)
    landed = Handle.decode(model.arm(0, flow_for(0, 50), 90, context(2, 50)).handle)
    model.hold_ring()
    waiting = [Handle.decode(model.arm(0, flow_for(0, 51 + n), 90, context(2, 51 + n)).handle)
               for n in range(2)]
    for n, handle in enumerate(waiting):
        model.cancel(0, handle, context(2, 51 + n))
    assert len(model.shards[1].tombstones[90]) == 2

    model.advance(89)
    model.cancel(0, landed, context(2, 50))
    model.release_ring()
    model.advance(1)
    assert all(entry[1] < context(2, 50) for entry in delivered(model))
    assert counter(model, "SEARCHES") == 3
    assert counter(model, "MISSES") == 0
    assert not model.apb_read(ERROR)[0] & ERROR_TOMB_FULL


def test_case6_late_direct_cancel_spares_next_lap():
    model = FerretModel()
    a = Handle.decode(model.arm(0, flow_for(0, 1), 256, context(0, 0xC)).handle)
    assert (a.slot, a.index, a.lap) == (0, 0, 1)
    model.advance(256)
    assert delivered(model) == [(256, context(0, 0xC))]

    b = Handle.decode(model.arm(0, flow_for(0, 1), 256, context(0, 0xC)).handle)
    assert (b.slot, b.index, b.lap) == (0, 0, 2)
    model.cancel(0, a, context(0, 0xC))
    assert counter(model, "MISSES") == 1
    model.advance(256)
    assert delivered(model) == [(256, context(0, 0xC)), (512, context(0, 0xC))]


# Trace checker

def workload(seed, hold=True, ways=WAYS):
    model = FerretModel(ways)
    generator = random.Random(seed)
    live = []
    for step in range(1500):
        choice = generator.random()
        if choice < 0.45:
            port = generator.randrange(8)
            flow = flow_for(generator.randrange(4), generator.randrange(6))
            delay = generator.choice([1, 2, 3, 50, 255, 256, generator.randint(1, 256)])
            value = context(generator.randrange(8), step)
            response = model.arm(port, flow, delay, value, tag=step % 32)
            if response.status == STATUS_ARMED:
                live.append((response.handle, value))
        elif choice < 0.6 and live:
            handle, value = live.pop(generator.randrange(len(live)))
            model.cancel(generator.randrange(8), handle, value)
        elif choice < 0.63 and hold:
            port = generator.randrange(8)
            model.set_ready(port, not model.ready[port])
        elif choice < 0.65 and hold:
            model.hold_ring() if not model.ring_held else model.release_ring()
        else:
            model.advance(1)
        if step % 300 == 0:
            model.record_counters()
    model.release_ring()
    for port in range(8):
        model.set_ready(port, True)
    model.advance(260)
    model.record_counters()
    return model


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_checker_accepts_model_traces(ways):
    for seed, hold in ((1, False), (2, True), (3, True)):
        model = workload(seed, hold, ways)
        assert model.delivered
        assert check_trace(model.trace, ways) == []


@pytest.mark.parametrize("ways", [12, 8, 4])
def test_checker_follows_ways(ways):
    trace, _ = migrated_cancel(ways)
    assert check_trace(trace, ways) == []
    for other in sorted({12, 8, 4} - {ways}):
        assert check_trace(trace, other) != []


def test_checker_accepts_caught_up_trace_without_opens():
    model = workload(4, hold=False)
    trace = [record for record in model.trace if record.kind not in ("open", "close")]
    assert check_trace(trace) == []


def test_checker_allows_free_order_within_tick():
    model = workload(6, hold=False)
    trace = list(model.trace)
    generator = random.Random(1)
    start = 0
    while start < len(trace):
        end = start
        while end < len(trace) and trace[end].kind == "event":
            end += 1
        if end > start:
            block = trace[start:end]
            generator.shuffle(block)
            trace[start:end] = block
            start = end
        start += 1
    assert trace != model.trace
    assert check_trace(trace) == []


def test_checker_starts_over_at_main_reset():
    model = workload(9, hold=False)
    model.arm(0, flow_for(1), 5, context(0, 1))
    model.reset()
    model.apb_write(CTRL, CTRL_TICK_EN | CTRL_REQ_EN)
    model.arm(0, flow_for(2), 5, context(0, 2))
    model.advance(6)
    model.record_counters()
    assert check_trace(model.trace) == []

    # An event of a timer armed before the reset must not appear after it
    stale = copy.deepcopy(model.trace)
    last = event_index(stale, -1)
    stale.insert(last, Record("event", 5, 0, Event(5, context(0, 1)).encode()))
    stale[-1].values["EXPIRIES"] += 1
    assert any("unexpected event" in error for error in check_trace(stale))


def event_index(trace, nth=0):
    return [index for index, record in enumerate(trace) if record.kind == "event"][nth]


def mutate(trace, kind):
    trace = copy.deepcopy(trace)
    index = event_index(trace, 3)
    record = trace[index]
    if kind == "lost event":
        del trace[index]
    elif kind == "repeated event":
        trace.insert(index, copy.deepcopy(record))
    elif kind == "wrong port":
        record.port = (record.port + 1) % 8
    elif kind == "wrong deadline":
        record.data += 1 << 40
    elif kind == "early event":
        due = max(i for i in range(index) if trace[i].kind == "due")
        trace.insert(due, trace.pop(index))
        trace[due].tick -= 1
    elif kind == "wrong way":
        response = next(r for r in trace if r.kind == "response" and Response.decode(r.data).handle)
        response.data ^= 1
    elif kind == "lost response":
        trace.remove(next(r for r in trace if r.kind == "response"))
    elif kind == "extra response":
        response = next(r for r in trace if r.kind == "response")
        trace.append(copy.deepcopy(response))
    elif kind == "wrong counter":
        trace[-1].values["ARMS"] += 1
    elif kind == "retry refused":
        response = next(r for r in trace if r.kind == "response")
        value = Response.decode(response.data)
        response.data = Response(value.tag, STATUS_RETRY, 0).encode()
    return trace


@pytest.mark.parametrize("kind", [
    "lost event", "repeated event", "wrong port", "wrong deadline", "early event",
    "wrong way", "lost response", "extra response", "wrong counter", "retry refused",
])
def test_checker_rejects_bad_trace(kind):
    model = workload(7, hold=False)
    assert check_trace(model.trace) == []
    assert check_trace(mutate(model.trace, kind)) != []


def test_checker_rejects_out_of_order_deadlines_on_port():
    model = FerretModel()
    model.set_ready(2, False)
    model.arm(0, flow_for(0), 1, context(2, 1))
    model.arm(0, flow_for(1), 2, context(2, 2))
    model.advance(3)
    model.set_ready(2, True)
    trace = list(model.trace)
    first, second = event_index(trace, 0), event_index(trace, 1)
    trace[first], trace[second] = trace[second], trace[first]
    assert check_trace(model.trace) == []
    assert any("after" in error for error in check_trace(trace))


def race_trace(cancel_after_scan):
    model = FerretModel()
    handle = Handle.decode(model.arm(0, flow_for(2), 2, context(1, 9)).handle)
    model.advance(1 + int(cancel_after_scan))
    model.request(3, Cancel(handle.encode(), context(1, 9)).encode(), edge=True)
    model.advance(2 - int(cancel_after_scan))
    model.record_counters()
    return model.trace


def test_checker_race_cancelled_before_scan_either_outcome():
    taken = race_trace(cancel_after_scan=False)
    assert check_trace(taken) == []

    delivered_trace = copy.deepcopy(taken)
    open_two = next(i for i, r in enumerate(delivered_trace) if r.kind == "open" and r.data == 2)
    delivered_trace.insert(open_two + 1, Record("event", 2, 1, Event(2, context(1, 9)).encode()))
    delivered_trace[-1].values["MISSES"] += 1
    delivered_trace[-1].values["EXPIRIES"] += 1
    assert check_trace(delivered_trace) == []

    no_miss = copy.deepcopy(delivered_trace)
    no_miss[-1].values["MISSES"] -= 1
    assert check_trace(no_miss) != []

    strict = copy.deepcopy(delivered_trace)
    next(r for r in strict if r.kind == "request" and r.edge).edge = False
    assert check_trace(strict) != []


def test_checker_race_cancelled_after_scan_either_outcome():
    missed = race_trace(cancel_after_scan=True)
    assert check_trace(missed) == []

    cancelled = [r for r in copy.deepcopy(missed) if r.kind != "event"]
    cancelled[-1].values["MISSES"] -= 1
    cancelled[-1].values["EXPIRIES"] -= 1
    assert check_trace(cancelled) == []


def test_checker_allows_ways_in_response_order():
    model = FerretModel()
    first = Arm(1, 4, flow_for(3), context(0, 1)).encode()
    second = Arm(2, 4, flow_for(3, 1), context(0, 2)).encode()
    model.request(0, first)
    model.request(1, second)
    model.advance(4)
    trace = copy.deepcopy(model.trace)
    responses = [index for index, record in enumerate(trace) if record.kind == "response"]
    requests = [index for index, record in enumerate(trace) if record.kind == "request"]
    trace[requests[1]], trace[responses[0]] = trace[responses[0]], trace[requests[1]]
    assert [r.kind for r in trace[:4]] == ["request"] * 2 + ["response"] * 2
    swapped = copy.deepcopy(trace)
    swapped[2], swapped[3] = swapped[3], swapped[2]
    swapped[2].data = Response(2, STATUS_ARMED, Handle(0, False, 3, 4, 0).encode()).encode()
    swapped[3].data = Response(1, STATUS_ARMED, Handle(0, False, 3, 4, 1).encode()).encode()
    assert check_trace(trace) == []
    assert check_trace(swapped) == []


# Trace files

def run_checker(path, *options):
    return subprocess.run([sys.executable, str(ROOT / "model" / "ferret_check.py"), *options, str(path)],
                          capture_output=True, text=True)


def test_trace_file_round_trip(tmp_path):
    model = workload(8)
    path = tmp_path / "trace.txt"
    dump_trace(model.trace, path)
    assert load_trace(path) == model.trace
    result = run_checker(path)
    assert result.returncode == 0 and "TRACE PASS" in result.stdout


def test_trace_cases(tmp_path):
    cases = ROOT / "tests" / "cases"
    good = run_checker(cases / "trace_migrated_cancel.txt")
    assert good.returncode == 0, good.stdout
    assert "TRACE PASS" in good.stdout
    bad = run_checker(cases / "trace_cancelled_but_delivered.txt")
    assert bad.returncode == 1 and "unexpected event" in bad.stdout

    # The committed cases must be what the generator writes at the default WAYS
    subprocess.run([sys.executable, str(ROOT / "model" / "make_trace_cases.py"), "--out", str(tmp_path)],
                   check=True)
    for name in ("trace_migrated_cancel.txt", "trace_cancelled_but_delivered.txt"):
        assert (tmp_path / name).read_text() == (cases / name).read_text(), name

    fewer = run_checker(cases / "trace_migrated_cancel.txt", "--ways", "8")
    assert fewer.returncode == 1 and "TRACE FAIL" in fewer.stdout


def test_checker_fails_on_unparsed_or_empty_trace(tmp_path):
    broken = tmp_path / "broken.txt"
    broken.write_text("0 request port=0 data=zz\n")
    assert run_checker(broken).returncode == 1
    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing\n")
    assert run_checker(empty).returncode == 1
