import argparse
import math
import random
import sys
import time
from multiprocessing import Pool

from .core import DONE, FULL, MacDelete, MacInsert, Model
from .hashing import random_matrices, reset_matrices


def key_source(generator, keys):
    # random, a few vendors and VLANs, or serial numbers of one vendor on one VLAN
    serial = 0

    def structured():
        vlan = generator.randrange(16) * 17 + 2
        mac = (generator.choice((0x00163E, 0x3C5AB4, 0xF0DEF1, 0x70B3D5)) << 24) | generator.getrandbits(24)
        return vlan, mac

    def sequential():
        nonlocal serial
        serial += 1
        return 10, (0x00163E << 24) + serial

    def random_key():
        return generator.getrandbits(12), generator.getrandbits(48)

    return {"structured": structured, "sequential": sequential, "random": random_key}[keys]


def trial(arguments):
    seed, bindings, inserts, keys, matrices = arguments
    generator = random.Random(seed)
    model = Model(random_matrices(generator) if matrices == "random" else reset_matrices())
    next_key = key_source(generator, keys)
    live = []
    position = {}
    counts = {"fill_moved": 0, "fill_full": 0, "inserts": 0, "moved": 0, "full": 0}

    def insert(phase):
        while True:
            key = next_key()
            if key not in position:
                break
        outcome = model.apply(MacInsert(key[0], key[1], generator.getrandbits(16)))
        if outcome.status == DONE:
            position[key] = len(live)
            live.append(key)
        elif outcome.status != FULL:
            raise RuntimeError(f"unexpected insert status {outcome.status}")
        counts[phase + "moved"] += outcome.moved
        counts[phase + "full"] += outcome.status == FULL

    def delete():
        slot = generator.randrange(len(live))
        key = live[slot]
        live[slot] = live[-1]
        position[live[slot]] = slot
        live.pop()
        del position[key]
        if model.apply(MacDelete(*key)).status != DONE:
            raise RuntimeError("delete of a live binding missed")

    # fill, then churn at the target
    while len(live) < bindings:
        insert("fill_")
    for _ in range(inserts):
        if len(live) >= bindings:
            delete()
        insert("")
        counts["inserts"] += 1
    if model.bindings != len(live):
        raise RuntimeError("binding count drifted")
    return seed, counts


def binomial_cdf(successes, trials, probability):
    # log-space sum of P(X <= successes)
    if successes < 0:
        return 0.0
    if probability <= 0.0:
        return 1.0
    if probability >= 1.0:
        return 1.0 if successes >= trials else 0.0
    log_p, log_q = math.log(probability), math.log1p(-probability)
    logs = [math.lgamma(trials + 1) - math.lgamma(i + 1) - math.lgamma(trials - i + 1) + i * log_p
            + (trials - i) * log_q for i in range(successes + 1)]
    peak = max(logs)
    return min(1.0, math.exp(peak) * sum(math.exp(value - peak) for value in logs))


def clopper_pearson(successes, trials, confidence=0.95):
    alpha = (1 - confidence) / 2

    def solve(function, target):
        low, high = 0.0, 1.0
        for _ in range(60):
            middle = (low + high) / 2
            if function(middle) > target:
                low = middle
            else:
                high = middle
        return (low + high) / 2

    lower = 0.0 if successes == 0 else solve(lambda p: binomial_cdf(successes - 1, trials, p) - 1, -alpha)
    upper = 1.0 if successes == trials else solve(lambda p: binomial_cdf(successes, trials, p), alpha)
    return lower, upper


def main(argv=None):
    parser = argparse.ArgumentParser(description="MAC table churn at a fixed binding count")
    parser.add_argument("--trials", type=int, default=36)
    parser.add_argument("--inserts", type=int, default=50000)
    parser.add_argument("--bindings", type=int, default=8192)
    parser.add_argument("--processes", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", choices=("random", "structured", "sequential"), default="random")
    parser.add_argument("--matrices", choices=("random", "reset"), default="random")
    options = parser.parse_args(argv)

    start = time.time()
    jobs = [(options.seed * 1000003 + number, options.bindings, options.inserts, options.keys, options.matrices)
            for number in range(options.trials)]
    with Pool(options.processes) as pool:
        results = pool.map(trial, jobs)

    total = dict.fromkeys(results[0][1], 0)
    print(f"keys {options.keys}, {options.matrices} matrices, {options.trials} trials, {options.bindings} bindings, "
          f"{options.inserts} churn inserts per trial")
    print("seed        fill moves  fill full  moves  full")
    for seed, counts in results:
        for name, value in counts.items():
            total[name] += value
        print(f"{seed:<11} {counts['fill_moved']:>10} {counts['fill_full']:>10} {counts['moved']:>6} {counts['full']:>5}")

    inserts = total["inserts"]
    fractions = [counts["moved"] / counts["inserts"] for _, counts in results]
    for name in ("moved", "full"):
        lower, upper = clopper_pearson(total[name], inserts)
        print(f"{name}: {total[name]} of {inserts} churn inserts, {100 * total[name] / inserts:.4g} % "
              f"(95% interval {100 * lower:.4g} % to {100 * upper:.4g} %)")
    print(f"moved per trial: {100 * min(fractions):.4g} % to {100 * max(fractions):.4g} %")
    print(f"fill: {total['fill_moved']} moves, {total['fill_full']} full in {options.trials * options.bindings} inserts")
    print(f"elapsed {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
