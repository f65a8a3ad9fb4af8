from collections import deque

from .slots import Gap

LANES = 2


class OrderError(RuntimeError):
    pass


class Scoreboard:
    """Replays lookups and updates in the order recorded by the write holes."""

    def __init__(self, model):
        self.model = model
        self.pending = [deque() for _ in range(LANES)]
        self.last = [None] * LANES
        self.results = [[] for _ in range(LANES)]
        self.outcomes = []

    def accept(self, lane, entry):
        self.pending[lane].append(entry)

    def issue(self, lane):
        entry = self.pending[lane].popleft()
        if isinstance(entry, Gap):
            result = self.model.gap(entry.sequence)
        else:
            result = self.model.lookup(entry)
        self.last[lane] = entry.sequence
        self.results[lane].append(result)
        return result

    def advance(self, lane, sequence):
        # issue up to the lookup the record names; none means nothing issued since reset
        if sequence is None:
            if self.last[lane] is not None:
                raise OrderError(f"lane {lane} record says nothing issued, but {self.last[lane]} was")
            return
        while self.last[lane] != sequence:
            if not self.pending[lane]:
                raise OrderError(f"lane {lane} record {sequence} is ahead of the accepted entries")
            self.issue(lane)

    def update(self, command, record=None):
        if record is not None:
            for lane in range(LANES):
                self.advance(lane, record[lane])
        outcome = self.model.apply(command)
        if outcome.write_hole and record is None:
            raise OrderError(f"{command} took a write hole but no record was given")
        if not outcome.write_hole and record is not None:
            raise OrderError(f"{command} took no write hole but a record was given")
        self.outcomes.append(outcome)
        return outcome

    def drain(self):
        for lane in range(LANES):
            while self.pending[lane]:
                self.issue(lane)
        return self.results
