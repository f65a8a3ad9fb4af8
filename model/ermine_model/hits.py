LANES = 2


class CounterError(RuntimeError):
    pass


# each binding keeps, per lane, a base value with the position where it was written and the positions of the
# later hits. A position counts the entries a lane has issued, so a count can be taken at a hole record that
# lies behind lookups already replayed.
class HitCounters:
    def __init__(self, bits=16, insert_value=1):
        self.maximum = (1 << bits) - 1
        self.insert_value = insert_value
        self.state = {}

    def clear_all(self):
        self.state = {}

    def set(self, binding, value, positions):
        old = self.state.get(binding)
        self.state[binding] = [[value, positions[lane],
                                [] if old is None else [hit for hit in old[lane][2] if hit > positions[lane]]]
                               for lane in range(LANES)]

    def remove(self, binding):
        self.state.pop(binding, None)

    def hit(self, binding, lane, position):
        if binding not in self.state:
            self.state[binding] = [[0, 0, []] for _ in range(LANES)]
        self.state[binding][lane][2].append(position)

    def value(self, binding, positions):
        counts = []
        for lane in range(LANES):
            if binding not in self.state:
                counts.append(0)
                continue
            base, start, hits = self.state[binding][lane]
            if positions[lane] < start:
                raise CounterError(f"{binding} read at lane {lane} position {positions[lane]}, before its last "
                                   f"write at {start}")
            counts.append(min(self.maximum, base + sum(1 for hit in hits if start < hit <= positions[lane])))
        return tuple(counts)
