from collections import deque

from .core import (DONE, FILL_CYCLES, AgingDelete, HashWrite, HitRead, HitWrite, MacDelete, MacInsert, Model,
                   PrefixAgingDelete, PrefixDelete, PrefixInsert, mac_binding, prefix_binding)
from .hits import CounterError, HitCounters
from .slots import Gap

LANES = 2
HISTORY = 2048


class OrderError(RuntimeError):
    pass


class HoleError(OrderError):
    # the update was applied, but the log and the model disagree on whether it took a write hole
    def __init__(self, message, outcome):
        super().__init__(message)
        self.outcome = outcome


class Scoreboard:
    """Replays lookups and updates in the order recorded by the write holes."""

    def __init__(self, model, counters=None):
        self.model = model
        self.counters = counters if counters is not None else HitCounters()
        self.pending = [deque() for _ in range(LANES)]
        self.last = [None] * LANES
        self.results = [[] for _ in range(LANES)]
        self.outcomes = []

        # issue positions for the hit counters
        self.position = [0] * LANES
        self.reset_position = [0] * LANES
        self.history = [deque(maxlen=HISTORY) for _ in range(LANES)]

    def accept(self, lane, entry):
        self.pending[lane].append(entry)

    def issue(self, lane):
        entry = self.pending[lane].popleft()
        self.position[lane] += 1
        if isinstance(entry, Gap):
            result = self.model.gap(entry.sequence)
        else:
            result = self.model.lookup(entry)
            for binding in self.model.last_hit:
                if binding is not None:
                    self.counters.hit(binding, lane, self.position[lane])
        self.last[lane] = entry.sequence
        self.history[lane].append((self.position[lane], entry.sequence))
        self.results[lane].append(result)
        return result

    def latest(self, lane, sequence):
        # sequences wrap after 512 entries, and fewer than that are ever logged beyond a record's point, so the
        # last pending entry of a sequence is the one a record names
        index = None
        for number, entry in enumerate(self.pending[lane]):
            if entry.sequence == sequence:
                index = number
        return index

    def advance(self, lane, sequence):
        # issue up to the lookup the record names; none means nothing issued since reset
        if sequence is None:
            if self.last[lane] is not None:
                raise OrderError(f"lane {lane} record says nothing issued, but {self.last[lane]} was")
            return
        index = self.latest(lane, sequence)
        if index is None:
            if self.last[lane] != sequence:
                raise OrderError(f"lane {lane} record {sequence} is ahead of the accepted entries")
            return
        for _ in range(index + 1):
            self.issue(lane)

    def locate(self, record):
        # a record may lie behind the lookups already issued
        positions = []
        for lane in range(LANES):
            sequence = record[lane]
            if sequence is None:
                positions.append(self.reset_position[lane])
                continue
            behind = next((back for back, (_, value) in enumerate(reversed(self.history[lane]))
                           if value == sequence), None)
            # the most recently logged entry of the sequence is the one named, pending before issued
            ahead = self.latest(lane, sequence)
            if ahead is not None:
                self.advance(lane, sequence)
                behind = 0
            if behind is None:
                raise OrderError(f"lane {lane} record {sequence} names no lookup near the replay")
            position = self.history[lane][-1 - behind][0]
            if position <= self.reset_position[lane]:
                raise OrderError(f"lane {lane} record {sequence} names a lookup before the core reset")
            positions.append(position)
        return positions

    def counts(self, binding, record):
        try:
            return self.counters.value(binding, self.locate(record))
        except CounterError as error:
            raise OrderError(str(error)) from error

    def update(self, command, record=None, plan=None):
        if record is not None:
            for lane in range(LANES):
                self.advance(lane, record[lane])
        if self.model.fill is not None and (record is not None or plan is not None):
            raise OrderError("a command with a record before the fill lines of the last hash row write")
        outcome = self.model.apply(command)
        self.outcomes.append(outcome)

        # lookups keep the old matrix until the fill lines place them
        if isinstance(outcome.command, HashWrite) and outcome.status == DONE:
            if self.model.fill is not None:
                raise OrderError("a hash row write before the fill lines of the one before it")
            self.model.fill = self.model.last_fill
        self.count(command, outcome, plan)
        if outcome.write_hole and record is None:
            raise HoleError(f"{command} takes a write hole in the model but is logged without one", outcome)
        if not outcome.write_hole and record is not None:
            raise HoleError(f"{command} takes no write hole in the model but is logged with one", outcome)
        return outcome

    def fill(self, cycle, record):
        # the lookups up to the record that were not issued by the line before have their cycle 1 in this cycle
        fill = self.model.fill
        if fill is None or cycle != fill.cycle + 1:
            raise OrderError(f"fill cycle {cycle} out of order or with no hash row write")
        fill.cycle = cycle
        for lane in range(LANES):
            self.advance(lane, record[lane])
        if cycle == FILL_CYCLES:
            self.model.fill = None

    def count(self, command, outcome, plan):
        if outcome.status != DONE:
            return
        positions = list(self.position)
        if isinstance(command, MacInsert):
            self.counters.set(mac_binding(command.vlan << 48 | command.mac), self.counters.insert_value, positions)
        elif isinstance(command, PrefixInsert):
            self.counters.set(prefix_binding(command.address, command.length), self.counters.insert_value, positions)
        elif isinstance(command, (MacDelete, AgingDelete)):
            self.counters.remove(mac_binding(command.vlan << 48 | command.mac))
        elif isinstance(command, (PrefixDelete, PrefixAgingDelete)):
            self.counters.remove(prefix_binding(command.address, command.length))
        elif isinstance(command, HitWrite):
            self.counters.set(command.binding, command.value, positions)
        elif isinstance(command, HitRead):
            if plan is None:
                lane_a, lane_b = self.counters.value(command.binding, self.position)
                outcome.data = lane_a << 16 | lane_b
                raise HoleError(f"{command} is logged without the record of its planning hole", outcome)
            lane_a, lane_b = self.counts(command.binding, plan)
            outcome.data = lane_a << 16 | lane_b

    def drain(self):
        for lane in range(LANES):
            while self.pending[lane]:
                self.issue(lane)
        return self.results

    def accepted(self, lane):
        return len(self.results[lane]) + len(self.pending[lane])

    def core_reset(self, model=None):
        # lookups still pending were in the lane and see the tables before the reset
        self.drain()
        self.model = model if model is not None else Model()
        self.counters.clear_all()
        self.last = [None] * LANES
        self.reset_position = list(self.position)
