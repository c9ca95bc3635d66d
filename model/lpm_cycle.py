#!/usr/bin/env python3
"""Cycle model of the Nausori-LPM probe loop."""

import argparse
import multiprocessing
import sys
from collections import deque

import lpm_model as model

GROUPS = 4
INGRESS_DEPTH = 16
RESULT_DEPTH = 16
DEPTHS = tuple(range(2, 9))
CONTEXT_COUNTS = (8, 10, 12, 14, 16)
CONTEXTS_PER_GROUP = 8

CYCLES_BAR = 2.0
CYCLES_MARGIN = 0.05
LATENCY_BAR = 55
STALL_LIMIT = 1000

# Cycles from a grant to the probe's arrival at the tile input register, from
# a bank's selection of a request to its response at the top, and from a
# next-hop grant to the result on the port
LANE_DELAY = 2
RESPONSE_DELAY = 3
NEXTHOP_DELAY = 2
RING = 8

TABLE = None
KEYS = None
EXPECTED = None
PROBES = None


class Context:
    __slots__ = ("key", "tag", "lo", "hi", "mid", "best", "responses", "hit", "held",
                 "first_response", "probes")


class QueueOverflow(AssertionError):
    pass


def simulate(depth, per_group, order, interval=1, single=False):
    """Run the keys in `order` through the engine, offered every `interval` cycles or one at a time."""
    contexts = [Context() for _ in range(GROUPS * per_group)]
    free = [list(range(g * per_group, (g + 1) * per_group)) for g in range(GROUPS)]
    ready = [[] for _ in range(GROUPS)]
    picker_pointer = [0] * GROUPS
    step_register = [None] * GROUPS
    lane_queue = [deque() for _ in range(GROUPS)]
    tile_input = [[[] for _ in range(model.BANKS)] for _ in range(RING)]
    bank_queue = [deque() for _ in range(model.BANKS)]
    occupancy = [0] * model.BANKS
    responses = [[] for _ in range(RING)]
    finished = [deque() for _ in range(GROUPS)]
    results = deque()
    ingress = deque()
    key_register = None
    next_key = 0
    next_offer = 0
    in_flight = 0

    key_cycle = {}
    result_cycle = []
    mismatches = 0
    probe_errors = 0
    per_cycle = []
    high = {"bank": 0, "lane": 0, "ingress": 0, "result": 0, "contexts": 0}

    t = 0
    while len(result_cycle) < len(order):
        slot = t % RING

        # Responses into the probe tallies
        completions = [0] * GROUPS
        splits = 0
        for context_id, hit, bm_valid, bm_index, bm_length, _ in responses[slot]:
            context = contexts[context_id]
            context.responses += 1
            if hit:
                context.hit = 1
                if bm_valid:
                    context.held = (bm_index, bm_length)
            if context.responses == 1:
                context.first_response = t
            else:
                group = context_id // per_group
                ready[group].append(context_id)
                completions[group] += 1
                splits += context.first_response != t
        responses[slot] = []

        # Mask and hash of last cycle's steps
        for group in range(GROUPS):
            context_id = step_register[group]
            if context_id is not None:
                context = contexts[context_id]
                vrf, address = context.key
                word = model.key_word(vrf, address, context.mid)
                lane_queue[group].append((t + 1, context_id) + model.candidates(word)
                                         + (model.entry_tag(word),))
                step_register[group] = None

        # Ready picker and step unit, the picker bypassed by this cycle's responses
        for group in range(GROUPS):
            if not ready[group]:
                continue
            pointer = picker_pointer[group]
            context_id = min(ready[group], key=lambda c: (c - pointer) % len(contexts))
            ready[group].remove(context_id)
            picker_pointer[group] = context_id + 1
            context = contexts[context_id]

            # A new key (mid 0) starts the search
            if context.mid == 0:
                context.lo = 1
                context.hi = model.MAX_LENGTH
            elif context.hit:
                context.lo = context.mid + 1
                if context.held is not None:
                    context.best = context.held
            else:
                context.hi = context.mid - 1
            context.responses = 0
            context.hit = 0
            context.held = None
            if context.lo > context.hi:
                finished[group].append((t + 1, context_id))
            else:
                context.mid = (context.lo + context.hi) // 2
                context.probes += 1
                step_register[group] = context_id

        # Arbiter, lanes in rotating order, room counted for the arrival cycle
        granted = {}
        blocked = 0
        for k in range(GROUPS):
            queue = lane_queue[(t + k) % GROUPS]
            if not queue or queue[0][0] > t:
                continue
            _, context_id, bank_a, row_a, bank_b, row_b, tag = queue[0]
            if occupancy[bank_a] + granted.get(bank_a, 0) > depth or \
                    occupancy[bank_b] + granted.get(bank_b, 0) > depth:
                blocked += 1
                continue
            queue.popleft()
            arrival = tile_input[(t + LANE_DELAY) % RING]
            arrival[bank_a].append((context_id, row_a, tag))
            arrival[bank_b].append((context_id, row_b, tag))
            granted[bank_a] = granted.get(bank_a, 0) + 1
            granted[bank_b] = granted.get(bank_b, 0) + 1
        for bank in range(model.BANKS):
            occupancy[bank] = max(0, occupancy[bank] + granted.get(bank, 0) - 1)

        # Banks: queue head or bypass to the macros, one read a cycle
        arrivals = tile_input[slot]
        reads = 0
        for bank in range(model.BANKS):
            incoming = arrivals[bank]
            queue = bank_queue[bank]
            if queue:
                request = queue.popleft()
                queue.extend(incoming)
            elif incoming:
                request = incoming[0]
                queue.extend(incoming[1:])
            else:
                continue
            arrivals[bank] = []
            if len(queue) > depth:
                raise QueueOverflow(f"bank {bank} queue holds {len(queue)} at cycle {t}, depth {depth}")
            high["bank"] = max(high["bank"], len(queue))
            reads += 1
            context_id, row, tag = request
            responses[(t + RESPONSE_DELAY) % RING].append(
                (context_id,) + model.read_bucket(TABLE, bank, row, tag))

        # Next-hop arbiter, one read a cycle per macro, only into a free result slot
        macro_taken = [False] * model.NEXTHOP_MACROS
        macro_requests = [0] * model.NEXTHOP_MACROS
        freed = []
        for k in range(GROUPS):
            group = (t + k) % GROUPS
            if not finished[group] or finished[group][0][0] > t:
                continue
            context_id = finished[group][0][1]
            context = contexts[context_id]
            macro = None if context.best is None else context.best[0] >> 10
            if macro is not None:
                macro_requests[macro] += 1
            if len(results) >= RESULT_DEPTH or (macro is not None and macro_taken[macro]):
                continue
            if macro is not None:
                macro_taken[macro] = True
                result = (1, context.best[1], TABLE.nexthop[context.best[0]])
            else:
                result = (0, 0, 0)
            finished[group].popleft()
            results.append((t + NEXTHOP_DELAY, context.tag, result, context.probes))
            freed.append((group, context_id))

        # Result port, res_ready held high
        if results and results[0][0] <= t:
            _, tag, result, probes = results.popleft()
            result_cycle.append((tag, t))
            in_flight -= 1
            mismatches += result != EXPECTED[tag]
            probe_errors += probes != PROBES[tag]

        # Context allocation from the ingress queue or straight from the key register
        key_ready = len(ingress) + (key_register is not None) < INGRESS_DEPTH
        if any(free) and (ingress or key_register is not None):
            if ingress:
                tag = ingress.popleft()
            else:
                tag = key_register
                key_register = None
            group = max(range(GROUPS), key=lambda g: (len(free[g]), (g - t) % GROUPS))
            context_id = free[group].pop()
            context = contexts[context_id]
            context.key = KEYS[tag]
            context.tag = tag
            context.mid = 0
            context.best = None
            context.responses = 0
            context.hit = 0
            context.held = None
            context.probes = 0
            new_context = (group, context_id)
        else:
            new_context = None
        if key_register is not None:
            ingress.append(key_register)
            key_register = None

        # Key port, key_valid held until the transfer
        key_valid = next_key < len(order) and t >= next_offer and (not single or in_flight == 0)
        if key_valid and key_ready:
            key_register = order[next_key]
            key_cycle[key_register] = t
            next_key += 1
            next_offer = t + interval
            in_flight += 1

        for group, context_id in freed:
            free[group].append(context_id)
        if new_context is not None:
            ready[new_context[0]].append(new_context[1])

        busy = len(contexts) - sum(len(f) for f in free)
        high["lane"] = max(high["lane"], max(len(q) for q in lane_queue))
        high["ingress"] = max(high["ingress"], len(ingress))
        high["result"] = max(high["result"], len(results))
        high["contexts"] = max(high["contexts"], busy)
        if len(ingress) > INGRESS_DEPTH or len(results) > RESULT_DEPTH:
            raise QueueOverflow(f"ingress or result queue overflows at cycle {t}")

        if t - (result_cycle[-1][1] if result_cycle else 0) > STALL_LIMIT:
            raise RuntimeError(f"no result for {STALL_LIMIT} cycles at cycle {t}")

        # Counts for the window figures
        per_cycle.append((sum(completions), splits,
                          sum(1 for c in completions if c > 1), any(c > 1 for c in completions),
                          any(r > 1 for r in macro_requests), blocked, reads, busy))
        t += 1

    latency = {tag: done - key_cycle[tag] for tag, done in result_cycle}
    return result_cycle, latency, per_cycle, high, mismatches, probe_errors


def window_figures(lookups, run):
    """Figures over the steady window between the first and last tenth of the results."""
    result_cycle, latency, per_cycle, high, mismatches, probe_errors = run
    first = lookups // 10
    last = lookups - lookups // 10
    start = result_cycle[first][1]
    end = result_cycle[last][1]
    window = per_cycle[start:end]
    probes = sum(c[0] for c in window)
    tags = [tag for tag, _ in result_cycle[first:last]]
    return {
        "cycles_per_lookup": (end - start) / (last - first),
        "latency_mean": sum(latency[tag] for tag in tags) / len(tags),
        "latency_max": max(latency[tag] for tag in tags),
        "split": sum(c[1] for c in window) / probes,
        "multi_group": sum(c[2] for c in window) / (GROUPS * len(window)),
        "multi_any": sum(c[3] for c in window) / len(window),
        "nexthop_conflict": sum(c[4] for c in window) / len(window),
        "blocked": sum(c[5] for c in window) / len(window),
        "bank_busy": sum(c[6] for c in window) / (model.BANKS * len(window)),
        "busy": sum(c[7] for c in window) / len(window),
        "high": high,
        "errors": mismatches + probe_errors,
    }


def measure(point):
    depth, per_group, lookups = point
    order = list(range(lookups))
    saturated = window_figures(lookups, simulate(depth, per_group, order))
    errors = saturated["errors"]
    paced = None
    if per_group == CONTEXTS_PER_GROUP:
        paced = window_figures(lookups, simulate(depth, per_group, order, interval=2))
        errors += paced["errors"]

    # One key at a time on seven-probe and six-probe paths
    single_order = ([tag for tag in order if PROBES[tag] == 7][:6]
                    + [tag for tag in order if PROBES[tag] == 6][:6])
    _, latency, _, _, mismatches, probe_errors = simulate(depth, per_group, single_order, single=True)
    return {
        "depth": depth,
        "contexts": per_group,
        "saturated": saturated,
        "paced": paced,
        "latency_7": max(latency[tag] for tag in single_order if PROBES[tag] == 7),
        "latency_6": max(latency[tag] for tag in single_order if PROBES[tag] == 6),
        "errors": errors + mismatches + probe_errors,
    }


def load_workload(seed, lookups):
    global TABLE, KEYS, EXPECTED, PROBES
    TABLE = model.build_table(seed)
    KEYS = model.random_keys(TABLE, lookups, seed + 1)
    EXPECTED = []
    PROBES = []
    for vrf, address in KEYS:
        result, probes = model.lookup(TABLE, vrf, address)
        EXPECTED.append(result)
        PROBES.append(len(probes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lookups", type=int, default=20000)
    parser.add_argument("--depths", type=int, nargs="+", default=DEPTHS)
    parser.add_argument("--contexts", type=int, nargs="+", default=CONTEXT_COUNTS)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    load_workload(args.seed, args.lookups)
    if PROBES.count(7) < 6:
        print("MISS fewer than six seven-probe keys in the workload\nCYCLE MODEL FAIL")
        return 1
    mean_probes = sum(PROBES) / len(PROBES)
    print(f"Workload: {args.lookups} keys, seed {args.seed}, {mean_probes:.3f} probes per lookup, "
          f"{sum(r[0] for r in EXPECTED) / len(EXPECTED):.1%} hits")

    points = [(depth, count, args.lookups) for count in args.contexts for depth in args.depths]
    with multiprocessing.Pool(args.jobs) as pool:
        figures = pool.map(measure, points)

    print("\nkey_valid held high, and latency of one key at a time on a seven-probe and a six-probe path")
    print("depth  contexts  cycles/lookup  latency 7/6  split return  multiple completions  "
          "lane blocked  bank busy  contexts busy  high water bank/lane/ingress/result/contexts")
    for f in figures:
        s = f["saturated"]
        h = s["high"]
        print(f"{f['depth']:5d}  {f['contexts']:8d}  {s['cycles_per_lookup']:13.3f}  "
              f"{f['latency_7']:7d}/{f['latency_6']:<3d}  {s['split']:12.1%}  {s['multi_any']:20.1%}  "
              f"{s['blocked']:12.3f}  {s['bank_busy']:9.1%}  {s['busy']:13.1f}  "
              f"{h['bank']}/{h['lane']}/{h['ingress']}/{h['result']}/{h['contexts']}")

    print(f"\nOne key offered every two cycles, {CONTEXTS_PER_GROUP} contexts per group")
    print("depth  cycles/lookup  latency mean/max  split return  multiple completions group/any  "
          "next-hop conflict  contexts busy  high water bank/lane/ingress/result/contexts")
    for f in figures:
        s = f["paced"]
        if s is None:
            continue
        h = s["high"]
        print(f"{f['depth']:5d}  {s['cycles_per_lookup']:13.3f}  "
              f"{s['latency_mean']:9.1f}/{s['latency_max']:<6d}  {s['split']:12.1%}  "
              f"{s['multi_group']:19.1%}/{s['multi_any']:<8.1%}  {s['nexthop_conflict']:17.2%}  "
              f"{s['busy']:13.1f}  {h['bank']}/{h['lane']}/{h['ingress']}/{h['result']}/{h['contexts']}")

    misses = []
    limit = CYCLES_BAR * (1 - CYCLES_MARGIN)
    holding = [count for count in args.contexts
               if all(f["saturated"]["cycles_per_lookup"] <= limit
                      for f in figures if f["contexts"] == count)]
    print()
    print(f"Context counts per group holding {limit:.2f} cycles per lookup at every depth: "
          + (" ".join(str(c) for c in holding) or "none"))
    if holding:
        print(f"Smallest: {min(holding)}. Design value: {CONTEXTS_PER_GROUP}.")
    for f in figures:
        point = f"depth {f['depth']}, {f['contexts']} contexts per group"
        cycles = f["saturated"]["cycles_per_lookup"]
        if f["contexts"] == CONTEXTS_PER_GROUP and cycles > limit:
            misses.append(f"{point}: {cycles:.3f} cycles per lookup above {limit:.2f}")
        if f["latency_7"] > LATENCY_BAR:
            misses.append(f"{point}: latency {f['latency_7']} above {LATENCY_BAR}")
        if f["errors"]:
            misses.append(f"{point}: {f['errors']} results or probe counts differ from the functional model")
    if CONTEXTS_PER_GROUP not in args.contexts or not set(DEPTHS) <= set(args.depths):
        misses.append(f"the run leaves out {CONTEXTS_PER_GROUP} contexts per group or a depth of 2 to 8")
    print("No bank, ingress or result queue overflowed (checked every cycle of every run).")

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print("CYCLE MODEL " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
