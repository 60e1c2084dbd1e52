# Even-depth path model

import math
import sys
from multiprocessing import Pool

import numpy as np

PAGE = 1024
BANK_PAGES = 16
BANKS = 4
PATHS = 16
R1 = (255, 32)
EXTRA = [(255, 32), (255, 128), (255, 512), (63, 1024), (5, 4096)]
THREADS = 4


def sweep_configs(max_depth=64, extra=True):
    found = [(block, depth)
             for block in range(3, 256, 2)
             for depth in range(2, max_depth + 1, 2)
             if math.gcd(block, depth) == 1]
    if extra:
        found += [item for item in EXTRA if item not in found]
    return found


def window(block, depth):
    return (depth - 1) * (block - 1) + 2 * block * depth + 4 * block


def downstream(block, depth):
    """Per-cycle counters of one downstream path, from cycle 0 of an empty path."""
    cycles = window(block, depth)
    inverse = pow(depth, -1, block)
    t = np.arange(cycles, dtype=np.int64)
    path = {"I": block, "D": depth, "T": cycles, "inverse": inverse, "t": t}

    # write side, byte arriving in cycle t
    path["branch"] = t % block
    path["block"] = t // block
    path["write_delay"] = (depth - 1) * path["branch"]
    path["write"] = path["write_delay"] >= 2

    # read side, byte departing in cycle t + 1
    departure = t + 1
    path["read_branch"] = departure * inverse % block
    path["read_delay"] = (depth - 1) * path["read_branch"]
    path["read_arrival"] = departure - path["read_delay"]
    path["read"] = (path["read_delay"] >= 2) & (path["read_arrival"] >= 0)
    return path


def check_path(path, write_space, write_address, read_space, read_address):
    """Replays the memory and returns the checks (a) data and (b) banks."""
    t = path["t"]
    cycles = path["T"]
    writes = path["write"]
    reads = path["read"]
    span = int(max(write_address[writes].max(initial=0),
                   read_address[reads].max(initial=0))) + 1

    # order the writes by location, then by cycle
    location = write_space[writes] * span + write_address[writes]
    key = location * (cycles + 1) + t[writes]
    order = np.argsort(key, kind="stable")
    key = key[order]
    byte = t[writes][order]

    # last write to the read location before the read cycle
    read_location = read_space[reads] * span + read_address[reads]
    probe = read_location * (cycles + 1) + t[reads]
    index = np.searchsorted(key, probe, side="left") - 1
    found = index >= 0
    found[found] = key[index[found]] // (cycles + 1) == read_location[found]
    got = np.where(found, byte[np.maximum(index, 0)], -1)
    data_errors = int(np.count_nonzero(got != path["read_arrival"][reads]))

    # write and read of one cycle in one bank
    both = writes & reads
    bank_errors = int(np.count_nonzero(write_space[both] == read_space[both]))
    negative = int(np.count_nonzero(write_address[writes] < 0)
                   + np.count_nonzero(read_address[reads] < 0))
    return {"data": data_errors + negative, "banks": bank_errors,
            "reads": int(np.count_nonzero(reads))}


def space_use(path, write_space, write_address, spaces):
    writes = path["write"]
    use = []
    for space in range(spaces):
        chosen = writes & (write_space == space)
        use.append(int(write_address[chosen].max(initial=-1)) + 1)
    return use


def pages(size):
    return -(-size // PAGE)


def fit_direction(space_pages, paths=PATHS, banks=BANKS,
                  bank_pages=BANK_PAGES):
    """Places the spaces of identical paths in distinct banks, fullest first."""
    free = [bank_pages] * banks
    for _ in range(paths):
        taken = set()
        for need in sorted(space_pages, reverse=True):
            if need == 0:
                continue
            choice = [bank for bank in range(banks)
                      if bank not in taken and free[bank] >= need]
            if not choice:
                return False, free
            bank = max(choice, key=lambda item: free[item])
            free[bank] -= need
            taken.add(bank)
    return True, free


def solve_parity(nodes, edges):
    """Two-colours XOR constraints a ^ b = label; returns (values, conflicts)."""
    neighbours = {node: [] for node in nodes}
    for a, b, label in edges:
        neighbours[a].append((b, label))
        neighbours[b].append((a, label))
    value = {}
    conflicts = 0
    for start in nodes:
        if start in value:
            continue
        value[start] = 0
        stack = [start]
        while stack:
            node = stack.pop()
            for other, label in neighbours[node]:
                want = value[node] ^ label
                if other not in value:
                    value[other] = want
                    stack.append(other)
                elif value[other] != want:
                    conflicts += 1
    return value, conflicts // 2


def run_pool(function, items):
    with Pool(THREADS) as pool:
        return pool.map(function, items, chunksize=8)


def verdict(name, good):
    print(f"{'PASS' if good else 'FAIL'}: {name}", flush=True)
    return good


def finish(ok):
    print("self-test " + ("PASS" if ok else "FAIL"), flush=True)
    sys.exit(0 if ok else 1)
