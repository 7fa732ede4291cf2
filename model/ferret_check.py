#!/usr/bin/env python3
# Trace checker: replays the requests of an observed trace into the reference model

import argparse
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field

from ferret_model import (
    CTRL,
    CTRL_REQ_EN,
    CTRL_TICK_EN,
    MIG_NUMBERS,
    STATUS_ARMED,
    STATUS_FULL,
    STATUS_RETRY,
    TICK_MASK,
    WAYS,
    Arm,
    Event,
    FerretModel,
    Handle,
    Record,
    Response,
    decode_request,
    expiry_port,
)


@dataclass
class Expected:
    deadline: int
    port: int
    context: int
    ident: int
    migrated: bool
    optional: bool = False
    # counter corrections when an optional event shows up, or fails to
    if_present: int = 0
    if_absent: int = 0


@dataclass
class Observed:
    stamp: int
    port: int
    deadline: int
    context: int
    opened: int
    line: int


@dataclass
class Epoch:
    model: FerretModel
    pending_arms: dict = field(default_factory=lambda: defaultdict(deque))
    extra: list = field(default_factory=list)
    optional: dict = field(default_factory=dict)
    observed: list = field(default_factory=list)
    counters: list = field(default_factory=list)
    last_deadline: dict = field(default_factory=dict)


class TraceChecker:
    def __init__(self, ways=WAYS):
        self.ways = ways
        self.errors = []
        self.has_opens = False
        self.epoch = None

    def check(self, records):
        if not records:
            return ["empty trace"]
        self.has_opens = any(record.kind == "open" for record in records)
        self._new_epoch()
        for line, record in enumerate(records, 1):
            handler = getattr(self, "_on_" + record.kind, None)
            if handler is None:
                self._error(line, f"unknown record kind {record.kind!r}")
                continue
            handler(line, record)
        self._close_epoch()
        return self.errors

    def _error(self, line, text):
        where = f"record {line}" if line else "end of trace"
        self.errors.append(f"{where}: {text}")

    def _new_epoch(self):
        model = FerretModel(self.ways, queue_depth=None, enable=False, auto_open=not self.has_opens)
        model.apb_write(CTRL, CTRL_TICK_EN | CTRL_REQ_EN)
        self.epoch = Epoch(model)

    def _stamp(self, line, record):
        if record.tick != self.epoch.model.now:
            self._error(line, f"stamp {record.tick} but tick {self.epoch.model.now} is the newest due")

    # Time

    def _on_reset(self, line, record):
        # Arms still in flight at a main reset may go unanswered
        self.epoch.pending_arms.clear()
        self._close_epoch()
        self._new_epoch()

    def _on_due(self, line, record):
        self.epoch.model.advance(1)
        self._stamp(line, record)

    def _on_open(self, line, record):
        model = self.epoch.model
        if record.data != model.opened + 1 or record.data > model.now or model.is_open:
            self._error(line, f"tick {record.data} opened after {model.opened} with {model.now} due")
            return
        model.open_next()

    def _on_close(self, line, record):
        if record.data != self.epoch.model.opened:
            self._error(line, f"tick {record.data} closed while {self.epoch.model.opened} is the last opened")

    # Requests

    def _on_request(self, line, record):
        self._stamp(line, record)
        request = decode_request(record.data)
        if isinstance(request, Arm):
            key = (record.port, request.tag)
            self.epoch.pending_arms[key].append((line, record, request, self.epoch.model.sequence))
            return
        self._cancel(line, record, request)

    def _cancel(self, line, record, request):
        model = self.epoch.model
        handle = Handle.decode(request.handle)
        hit = model._cancel(request.handle, request.context)
        if not record.edge:
            return

        # Near a tick, the cancel may have met the scan either side
        if hit is not None and hit.deadline == model.opened + 1:
            item = Expected(hit.deadline, expiry_port(hit.context), hit.context, hit.ident,
                            hit.migrated, optional=True, if_present=1)
            self.epoch.extra.append(item)
        if hit is None and handle in model.expired:
            timer, tick = model.expired[handle]
            if tick == model.opened and timer.context == request.context:
                self.epoch.optional[timer.ident] = -1

    def _on_response(self, line, record):
        observed = Response.decode(record.data)
        queue = self.epoch.pending_arms.get((record.port, observed.tag))
        if not queue:
            self._error(line, f"response on port {record.port} with tag {observed.tag} answers no arm")
            return
        _, request_record, request, sequence = queue.popleft()

        if observed.status not in (STATUS_ARMED, STATUS_RETRY, STATUS_FULL):
            self._error(line, f"response status {observed.status} is not used")
        elif observed.status != STATUS_ARMED and observed.handle:
            self._error(line, "handle not zero in a retry or full response")

        choices = [False, True] if request_record.edge else [False]
        for ahead in choices:
            if self._try_arm(request, observed, sequence, ahead):
                return
        expected = self.epoch.model.plan_arm(request.delay, request.flow)
        self._error(line, f"arm answered {observed} where the model gives {expected}")
        self.epoch.model._arm(request)

    def _try_arm(self, request, observed, sequence, ahead):
        model = self.epoch.model
        plan = model.plan_arm(request.delay, request.flow, ahead)
        if observed.status == STATUS_RETRY:
            if plan.status != STATUS_RETRY:
                return False
            model._arm(request, plan)
            return True
        if plan.status == STATUS_RETRY:
            return False

        shard = model.shards[plan.home]
        slot = plan.deadline % 256
        number = shard.numbers.get(slot, 0)
        # Ways freed after the arm was taken may or may not have been seen by it
        late_free = all(shard.freed.get((slot, way), -1) >= sequence for way in plan.free)

        if observed.status == STATUS_FULL:
            if plan.status == STATUS_FULL or (late_free and number >= MIG_NUMBERS):
                plan.status = STATUS_FULL
                model._arm(request, plan)
                return True
            return False

        handle = Handle.decode(observed.handle)
        if (handle.shard, handle.slot, handle.lap) != (plan.home, slot, (plan.deadline >> 8) & 3):
            return False
        if handle.migrated:
            if number >= MIG_NUMBERS or handle.index != number or not late_free:
                return False
            plan.free = ()
            plan.number = number
            model._arm(request, plan)
            return True
        if handle.index not in plan.free:
            return False
        below = [way for way in plan.free if way < handle.index]
        if not all(shard.freed.get((slot, way), -1) >= sequence for way in below):
            return False
        model._arm(request, plan, way=handle.index)
        return True

    # Events and counters

    def _on_event(self, line, record):
        event = Event.decode(record.data)
        if expiry_port(event.context) != record.port:
            self._error(line, f"event for port {expiry_port(event.context)} left on port {record.port}")
        last = self.epoch.last_deadline.get(record.port)
        if last is not None and event.deadline < last:
            self._error(line, f"port {record.port} gave deadline {event.deadline} after {last}")
        self.epoch.last_deadline[record.port] = event.deadline
        self.epoch.observed.append(
            Observed(record.tick, record.port, event.deadline, event.context,
                     self.epoch.model.opened, line))

    def _on_counters(self, line, record):
        model = self.epoch.model
        snapshot = dict(model.counters)
        self.epoch.counters.append((line, record.values, snapshot, len(self.epoch.extra),
                                    dict(self.epoch.optional), len(self.epoch.observed)))

    # Matching at the end of an epoch

    def _close_epoch(self):
        epoch = self.epoch
        model = epoch.model
        for (port, tag), queue in epoch.pending_arms.items():
            for line, _, _, _ in queue:
                self._error(line, f"arm on port {port} with tag {tag} got no response")

        expected = []
        for item in model.delivered:
            correction = epoch.optional.get(item.ident)
            expected.append(Expected(item.deadline, item.port, item.context, item.ident,
                                     item.migrated,
                                     optional=correction is not None,
                                     if_absent=correction or 0))
        expected += epoch.extra

        groups = defaultdict(list)
        for item in expected:
            groups[(item.deadline & TICK_MASK, item.port, item.context)].append(item)
        seen = defaultdict(list)
        for item in epoch.observed:
            seen[(item.deadline, item.port, item.context)].append(item)

        present = set()
        absent = set()
        for key in set(groups) | set(seen):
            items = sorted(groups.get(key, []), key=lambda item: item.optional)
            observed = seen.get(key, [])
            mandatory = sum(1 for item in items if not item.optional)
            if len(observed) < mandatory:
                self._error(observed[0].line if observed else 0,
                            f"missing event deadline {key[0]} port {key[1]} context {key[2]:#x}")
            if len(observed) > len(items):
                self._error(observed[-1].line,
                            f"unexpected event deadline {key[0]} port {key[1]} context {key[2]:#x}")
            for index, item in enumerate(items):
                (present if index < len(observed) else absent).add(id(item))
            if items:
                self._check_timing(items[0].deadline, observed)

        corrections = {}
        for item in expected:
            if item.optional:
                corrections[id(item)] = item.if_present if id(item) in present else item.if_absent
        self._check_counters(expected, corrections)

    def _check_timing(self, deadline, observed):
        for item in observed:
            if item.stamp < deadline:
                self._error(item.line, f"event of tick {deadline} left at tick {item.stamp}")
            elif self.has_opens and item.opened < deadline:
                self._error(item.line, f"event of tick {deadline} left with tick {item.opened} opened")
            elif not self.has_opens and item.stamp != deadline:
                self._error(item.line, f"event of tick {deadline} left at tick {item.stamp}")

    def _check_counters(self, expected, corrections):
        extra_ids = [id(item) for item in self.epoch.extra]
        by_ident = {item.ident: id(item) for item in expected if not item.if_present}
        for line, values, snapshot, extra_count, optional, events in self.epoch.counters:
            change = sum(corrections.get(key, 0) for key in extra_ids[:extra_count])
            change += sum(corrections.get(by_ident[ident], 0) for ident in optional if ident in by_ident)
            want = dict(snapshot)
            want["MISSES"] += change

            # Expiries are what left the east pins before the read
            want["EXPIRIES"] = events
            for name, value in values.items():
                if name == "LATE":
                    if value < want["LATE"] or value > want["LATE"] + want["MIGRATIONS"]:
                        self._error(line, f"LATE is {value}, outside {want['LATE']} to "
                                          f"{want['LATE'] + want['MIGRATIONS']}")
                    continue
                if name not in want:
                    self._error(line, f"unknown counter {name}")
                elif value != want[name] & 0xFFFFFFFF:
                    self._error(line, f"{name} is {value}, expected {want[name]}")


def check_trace(records, ways=WAYS):
    """Returns the list of faults found; an empty list means that the trace is allowed."""
    return TraceChecker(ways).check(records)


# Text form: one record a line, "TICK KIND [port=P] [data=HEX] [edge] [NAME=VALUE ...]"

def dump_trace(records, path, header=()):
    with open(path, "w") as out:
        for line in header:
            out.write(f"# {line}\n")
        for record in records:
            words = [str(record.tick), record.kind]
            if record.port is not None:
                words.append(f"port={record.port}")
            if record.data is not None:
                words.append(f"data={record.data:x}")
            if record.edge:
                words.append("edge")
            for name, value in (record.values or {}).items():
                words.append(f"{name}={value}")
            out.write(" ".join(words) + "\n")


def load_trace(path):
    records = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) < 2 or not words[0].isdigit():
                raise ValueError(f"{path}:{number}: cannot parse {text!r}")
            record = Record(words[1], int(words[0]))
            for word in words[2:]:
                if word == "edge":
                    record.edge = True
                elif word.startswith("port="):
                    record.port = int(word[5:])
                elif word.startswith("data="):
                    record.data = int(word[5:], 16)
                elif "=" in word and record.kind == "counters":
                    name, value = word.split("=", 1)
                    record.values = record.values or {}
                    record.values[name] = int(value)
                else:
                    raise ValueError(f"{path}:{number}: cannot parse {word!r}")
            records.append(record)
    return records


def main():
    parser = argparse.ArgumentParser(description="Check a Ferret-TMR trace against the reference model")
    parser.add_argument("trace")
    parser.add_argument("--ways", type=int, default=WAYS)
    args = parser.parse_args()
    try:
        records = load_trace(args.trace)
    except (OSError, ValueError) as fault:
        print(fault)
        print("TRACE FAIL")
        return 1
    errors = check_trace(records, args.ways)
    for error in errors:
        print(error)
    print("TRACE FAIL" if errors else "TRACE PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
