#!/usr/bin/env python3
"""Functional reference model of the Nausori-LPM lookup."""

import argparse
import math
import random
import sys
from collections import Counter

ADDRESS_BITS = 64
MAX_LENGTH = 64
PREFIX_BITS = 65
KEY_BITS = 77
VRF_BITS = 12
TILES = 4
BANKS_PER_TILE = 4
BANKS = TILES * BANKS_PER_TILE
ROWS = 256
WAYS = 2
ENTRIES = BANKS * ROWS * WAYS
NEXTHOP_ENTRIES = 4096
NEXTHOP_MACROS = 4

SEED_A = 0x6A09E667
SEED_B = 0xBB67AE85
SPEC_ROWS = {"Q_A[0]": 0xDA5, "Q_A[1]": 0xBAF, "Q_B[0]": 0x21E, "Q_B[1]": 0xDD6}

MASK_12 = (1 << 12) - 1
MASK_65 = (1 << 65) - 1
MASK_77 = (1 << 77) - 1

LOAD = 0.85
MAX_KICKS = 500
VRFS = (0, 1, 2, 100)
VRF_WEIGHTS = (70, 15, 10, 5)

# Route lengths, roughly as in a full table
IPV4_LENGTHS = ((8, 1), (12, 1), (14, 1), (16, 4), (18, 3), (19, 4), (20, 6), (21, 5), (22, 8),
                (23, 6), (24, 55), (26, 1), (28, 1), (30, 1), (32, 3))
IPV6_LENGTHS = ((16, 1), (20, 1), (24, 2), (28, 3), (29, 4), (32, 12), (36, 4), (40, 6), (44, 6),
                (46, 3), (47, 2), (48, 40), (52, 2), (56, 4), (60, 1), (63, 1), (64, 8))


# Hashes

def xorshift_rows(seed):
    rows = []
    state = seed
    for _ in range(KEY_BITS):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        rows.append(state & MASK_12)
    return rows


Q_A = xorshift_rows(SEED_A)
Q_B = xorshift_rows(SEED_B)


def h3(rows, word):
    value = 0
    i = 0
    while word:
        if word & 1:
            value ^= rows[i]
        word >>= 1
        i += 1
    return value


def byte_tables():
    # Both hashes side by side (hB above hA), eight key-word bits per table
    tables = []
    for chunk in range((KEY_BITS + 7) // 8):
        table = [0] * 256
        for value in range(256):
            combined = 0
            for bit in range(8):
                i = 8 * chunk + bit
                if value >> bit & 1 and i < KEY_BITS:
                    combined ^= Q_A[i] | Q_B[i] << 12
            table[value] = combined
        tables.append(table)
    return tables


HASH_TABLES = byte_tables()


def hashes(word):
    combined = 0
    for table in HASH_TABLES:
        combined ^= table[word & 0xFF]
        word >>= 8
    return combined & MASK_12, combined >> 12


def candidates(word):
    """Global bank and row of candidate buckets A and B."""
    hash_a, hash_b = hashes(word)
    tile_a = hash_a >> 10
    distance = (hash_b >> 11) << 1 | (((hash_b >> 11) ^ 1) | (hash_b >> 10 & 1))
    tile_b = tile_a ^ distance
    bank_a = 4 * tile_a + (hash_a >> 8 & 3)
    bank_b = 4 * tile_b + (hash_b >> 8 & 3)
    return bank_a, hash_a & 0xFF, bank_b, hash_b & 0xFF


# Key word and entry

def marker_form(bits, length):
    return (bits << 1 | 1) << (PREFIX_BITS - 1 - length)


def key_word(vrf, address, length):
    return vrf << PREFIX_BITS | marker_form(address >> (ADDRESS_BITS - length), length)


def pack_entry(prefix_flag, bm_valid, vrf, prefix, bm_index, bm_length):
    word = 1 | prefix_flag << 1 | bm_valid << 2 | vrf << 3 | prefix << 15
    word |= bm_index << 80 | bm_length << 92
    return word | (word.bit_count() & 1) << 99


def entry_tag(word):
    """Key word in the entry's own field order (prefix above VRF)."""
    return (word & MASK_65) << VRF_BITS | word >> PREFIX_BITS


def read_bucket(table, bank, row, tag):
    """One bank read: hit, best-match valid, index, length, parity error."""
    hit = 0
    bm_valid = 0
    bm_index = 0
    bm_length = 0
    parity_error = 0
    for way in range(WAYS):
        entry = table.banks[bank][way][row]
        if entry.bit_count() & 1:
            parity_error = 1
            continue
        if entry & 1 and (entry >> 3) & MASK_77 == tag:
            hit = 1
            bm_valid = entry >> 2 & 1
            bm_index = entry >> 80 & 0xFFF
            bm_length = entry >> 92 & 0x7F
    return hit, bm_valid, bm_index, bm_length, parity_error


# Search

def search_path(length):
    """Lengths below `length` that the search probes on its way to it."""
    lower = []
    lo = 1
    hi = MAX_LENGTH
    while True:
        mid = (lo + hi) // 2
        if mid == length:
            return lower
        if mid < length:
            lower.append(mid)
            lo = mid + 1
        else:
            hi = mid - 1


def path_probe_counts():
    counts = Counter()
    for deepest in range(MAX_LENGTH + 1):
        lo = 1
        hi = MAX_LENGTH
        probes = 0
        while lo <= hi:
            mid = (lo + hi) // 2
            probes += 1
            if mid <= deepest:
                lo = mid + 1
            else:
                hi = mid - 1
        counts[probes] += 1
    return counts


def lookup(table, vrf, address):
    """Search exactly as the engine does: result and the banks of every probe."""
    lo = 1
    hi = MAX_LENGTH
    best = None
    probes = []
    while lo <= hi:
        mid = (lo + hi) // 2
        word = key_word(vrf, address, mid)
        bank_a, row_a, bank_b, row_b = candidates(word)
        tag = entry_tag(word)
        response_a = read_bucket(table, bank_a, row_a, tag)
        response_b = read_bucket(table, bank_b, row_b, tag)
        probes.append((bank_a, bank_b))
        hit = response_a[0] | response_b[0]
        if hit:
            lo = mid + 1
            response = response_a if response_a[0] else response_b
            if response[1]:
                best = (response[2], response[3])
        else:
            hi = mid - 1
    if best is None:
        return (0, 0, 0), probes
    return (1, best[1], table.nexthop[best[0]]), probes


def brute_force(table, vrf, address):
    for length in range(MAX_LENGTH, 0, -1):
        index = table.routes.get((vrf, length, address >> (ADDRESS_BITS - length)))
        if index is not None:
            return 1, length, table.nexthop[index]
    return 0, 0, 0


# Routes and table

def weighted_length(rng, lengths):
    return rng.choices([length for length, _ in lengths], [weight for _, weight in lengths])[0]


def random_route(rng, routes_by_family):
    vrf = rng.choices(VRFS, VRF_WEIGHTS)[0]
    family = 4 if rng.random() < 0.6 else 6
    length = weighted_length(rng, IPV4_LENGTHS if family == 4 else IPV6_LENGTHS)
    parents = [route for route in routes_by_family[family][-400:]
               if route[0] == vrf and route[1] < length]

    # Nest about a third of the routes under an existing shorter one
    if parents and rng.random() < 0.35:
        _, parent_length, parent_bits = rng.choice(parents)
        extra = length - parent_length
        bits = parent_bits << extra | rng.getrandbits(extra)
    elif family == 6:
        bits = (0b001 << (length - 3)) | rng.getrandbits(length - 3)
    else:
        bits = rng.getrandbits(length)
    return family, (vrf, length, bits)


class Table:
    def __init__(self):
        self.routes = {}
        self.families = {}
        self.entries = {}
        self.banks = [[[0] * ROWS for _ in range(WAYS)] for _ in range(BANKS)]
        self.nexthop = []
        self.kicks = []
        self.failures = []


def add_route(table, family, route):
    vrf, length, bits = route
    table.routes[route] = None
    table.families[route] = family
    table.entries[route] = True
    for mid in search_path(length):
        table.entries.setdefault((vrf, mid, bits >> (length - mid)), False)


def best_match(table, vrf, length, bits):
    for shorter in range(length, 0, -1):
        index = table.routes.get((vrf, shorter, bits >> (length - shorter)))
        if index is not None:
            return index, shorter
    return None


def cuckoo_insert(table, slots, word, rng):
    bank_a, row_a, bank_b, row_b = candidates(word)
    buckets = (bank_a * ROWS + row_a, bank_b * ROWS + row_b)
    free = [slots[bucket].count(None) for bucket in buckets]
    if max(free):
        bucket = buckets[0] if free[0] >= free[1] else buckets[1]
        slots[bucket][slots[bucket].index(None)] = word
        return 0, None

    bucket = rng.choice(buckets)
    moving = word
    for kick in range(1, MAX_KICKS + 1):
        way = rng.randrange(WAYS)
        slots[bucket][way], moving = moving, slots[bucket][way]
        bank_a, row_a, bank_b, row_b = candidates(moving)
        first = bank_a * ROWS + row_a
        bucket = bank_b * ROWS + row_b if bucket == first else first
        if None in slots[bucket]:
            slots[bucket][slots[bucket].index(None)] = moving
            return kick, None
    return MAX_KICKS, moving


def build_table(seed, load=LOAD):
    rng = random.Random(seed)
    table = Table()
    target = math.ceil(load * ENTRIES)
    routes_by_family = {4: [], 6: []}
    while len(table.entries) < target:
        family, route = random_route(rng, routes_by_family)
        if route in table.routes:
            continue
        routes_by_family[family].append(route)
        add_route(table, family, route)

    table.nexthop = [rng.getrandbits(32) for _ in range(NEXTHOP_ENTRIES)]
    for route in table.routes:
        table.routes[route] = rng.randrange(NEXTHOP_ENTRIES)

    # Cuckoo insertion of routes and markers in random order
    slots = [[None] * WAYS for _ in range(BANKS * ROWS)]
    contents = {}
    order = list(table.entries)
    rng.shuffle(order)
    for vrf, length, bits in order:
        word = vrf << PREFIX_BITS | marker_form(bits, length)
        best = best_match(table, vrf, length, bits)
        contents[word] = pack_entry(int(table.entries[(vrf, length, bits)]), int(best is not None),
                                    vrf, marker_form(bits, length),
                                    best[0] if best else 0, best[1] if best else 0)
        kicks, left_out = cuckoo_insert(table, slots, word, rng)
        table.kicks.append(kicks)
        if left_out is not None:
            table.failures.append(left_out)

    for bucket, ways in enumerate(slots):
        for way, word in enumerate(ways):
            if word is not None:
                table.banks[bucket // ROWS][way][bucket % ROWS] = contents[word]
    return table


def random_keys(table, count, seed):
    """Keys under a route, near one (a bit flipped), or random."""
    rng = random.Random(seed)
    routes = list(table.routes)
    keys = []
    for _ in range(count):
        draw = rng.random()
        vrf, length, bits = rng.choice(routes)
        free_bits = ADDRESS_BITS - length
        if table.families[(vrf, length, bits)] == 4:
            address = (bits << free_bits | rng.getrandbits(free_bits)) >> 32 << 32
        else:
            address = bits << free_bits | rng.getrandbits(free_bits)
        if draw < 0.15:
            address ^= 1 << (ADDRESS_BITS - 1 - rng.randrange(length))
        elif draw < 0.25:
            vrf = rng.choices(VRFS, VRF_WEIGHTS)[0]
            address = rng.getrandbits(ADDRESS_BITS)
        keys.append((vrf, address))
    return keys


# Report

def histogram(values, edges):
    counts = []
    for low, high in zip(edges, edges[1:] + [None]):
        label = str(low) if high == low + 1 else (f"{low}+" if high is None else f"{low}-{high - 1}")
        counts.append((label, sum(1 for v in values if v >= low and (high is None or v < high))))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=100000)
    parser.add_argument("--load", type=float, default=LOAD)
    args = parser.parse_args()
    misses = []

    print("Hash rows")
    for name, expected in SPEC_ROWS.items():
        rows = Q_A if name.startswith("Q_A") else Q_B
        value = rows[int(name[-2])]
        print(f"  {name} = 0x{value:03X}  specification 0x{expected:03X}")
        if value != expected:
            misses.append(f"{name} differs from the specification")
    print("  Q_A[0..7] = " + " ".join(f"{row:03X}" for row in Q_A[:8]))
    print("  Q_B[0..7] = " + " ".join(f"{row:03X}" for row in Q_B[:8]))
    rng = random.Random(args.seed)
    for _ in range(1000):
        word = rng.getrandbits(KEY_BITS)
        if hashes(word) != (h3(Q_A, word), h3(Q_B, word)):
            misses.append("byte-table hash differs from the row XOR")
            break
    example = key_word(0, 0x0A << 56, 8)
    print(f"  key word of VRF 0, 10.0.0.0/8 = 0x{example:020X}, candidates "
          "bank %d row %d, bank %d row %d" % candidates(example))

    table = build_table(args.seed, args.load)
    routes = len(table.routes)
    markers = sum(1 for is_route in table.entries.values() if not is_route)
    stored = len(table.entries) - len(table.failures)
    ipv4 = sum(1 for family in table.families.values() if family == 4)
    print("\nTable")
    print(f"  routes {routes} ({ipv4} IPv4-like, {routes - ipv4} IPv6-like), "
          f"markers without a route {markers}")
    print(f"  entries {len(table.entries)}, stored {stored} of {ENTRIES} ({100 * stored / ENTRIES:.2f}% load)")
    occupied = [sum(1 for way in range(WAYS) for row in range(ROWS) if table.banks[bank][way][row])
                for bank in range(BANKS)]
    print(f"  entries per bank: min {min(occupied)}, max {max(occupied)} of {WAYS * ROWS}")
    if stored < args.load * ENTRIES:
        misses.append(f"load {stored / ENTRIES:.4f} below {args.load}")

    kicks = table.kicks
    late = kicks[int(0.9 * len(kicks)):]
    print("\nCuckoo insertion")
    print(f"  inserts {len(kicks)}, with kick-outs {sum(1 for k in kicks if k)}, "
          f"kick-outs in all {sum(kicks)}, mean {sum(kicks) / len(kicks):.3f}, max {max(kicks)}")
    print(f"  last 10% of inserts: mean {sum(late) / len(late):.2f} kick-outs, max {max(late)}")
    print("  kick-outs per insert: " + ", ".join(
        f"{label}: {count}" for label, count in histogram(kicks, [0, 1, 2, 4, 8, 16, 32, 64])))
    print(f"  failures {len(table.failures)} (limit {MAX_KICKS} kick-outs)")
    if table.failures:
        misses.append(f"{len(table.failures)} insertion failures")

    keys = random_keys(table, args.keys, args.seed + 1)
    mismatches = 0
    hits = 0
    probe_counts = Counter()
    for vrf, address in keys:
        result, probes = lookup(table, vrf, address)
        expected = brute_force(table, vrf, address)
        probe_counts[len(probes)] += 1
        hits += result[0]
        if result != expected:
            mismatches += 1
            if mismatches <= 5:
                print(f"  mismatch: VRF {vrf} address {address:016X} search {result} brute force {expected}")
    total = sum(probe_counts.values())
    mean_probes = sum(count * n for n, count in probe_counts.items()) / total
    paths = path_probe_counts()
    print("\nLookups")
    print(f"  keys {total}, hits {hits} ({100 * hits / total:.1f}%), mismatches against brute force {mismatches}")
    print(f"  search paths: {sum(paths.values())}, six probes on {paths[6]}, seven on {paths[7]}")
    print(f"  probes per lookup: mean {mean_probes:.3f}, " + ", ".join(
        f"{n}: {count} ({100 * count / total:.2f}%)" for n, count in sorted(probe_counts.items())))
    if mismatches:
        misses.append(f"{mismatches} mismatches")

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print("FUNCTIONAL MODEL " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
