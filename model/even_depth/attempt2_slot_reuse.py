#!/usr/bin/env python3
# Exact slot reuse over two banks

import argparse
import time

import numpy as np

import common


def assign_slots(path, bad):
    """Slot of every stored byte: the slot freed by the read one cycle earlier."""
    cycles = path["T"]
    writes = path["write"].tolist()
    reads = path["read"].tolist()
    read_arrival = path["read_arrival"].tolist()
    slot_of = {}
    free = []
    fresh = 0
    write_slot = np.full(cycles, -1, dtype=np.int64)
    read_slot = np.full(cycles, -1, dtype=np.int64)
    for cycle in range(cycles):
        if reads[cycle]:
            read_slot[cycle] = slot_of.pop(read_arrival[cycle])

        # a deliberately wrong variant reuses the slot read in this cycle
        if bad and reads[cycle]:
            free.append(read_slot[cycle])
        if writes[cycle]:
            if free:
                slot = free.pop()
            else:
                slot = fresh
                fresh += 1
            slot_of[cycle] = slot
            write_slot[cycle] = slot
        if not bad and reads[cycle]:
            free.append(read_slot[cycle])
    return write_slot, read_slot, fresh


def colour_slots(path, write_slot, read_slot, count):
    both = path["write"] & path["read"]
    edges = [(int(a), int(b), 1) for a, b in
             set(zip(write_slot[both].tolist(), read_slot[both].tolist()))]
    colour, conflicts = common.solve_parity(range(count), edges)
    return np.array([colour[slot] for slot in range(count)]), conflicts


def run(item):
    block, depth, bad = item
    path = common.downstream(block, depth)
    write_slot, read_slot, count = assign_slots(path, bad)
    colour, conflicts = colour_slots(path, write_slot, read_slot, count)

    # the address in a bank is the slot's rank among the slots of its colour
    rank = np.zeros(count, dtype=np.int64)
    for value in (0, 1):
        chosen = np.flatnonzero(colour == value)
        rank[chosen] = np.arange(chosen.size)
    safe_write = np.maximum(write_slot, 0)
    safe_read = np.maximum(read_slot, 0)
    result = common.check_path(path, colour[safe_write], rank[safe_write],
                               colour[safe_read], rank[safe_read])
    both = path["write"] & path["read"]
    shared = int(np.count_nonzero(write_slot[both] == read_slot[both]))
    result.update(I=block, D=depth, slots=count, bipartite=conflicts == 0,
                  shared=shared,
                  use=[int(np.count_nonzero(colour == value))
                       for value in (0, 1)])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="reuse the slot read in the same cycle")
    parser.add_argument("--max-depth", type=int, default=64)
    options = parser.parse_args()

    start = time.time()
    items = [(block, depth, options.bad)
             for block, depth in common.sweep_configs(options.max_depth)]
    print(f"attempt 2: {len(items)} settings, "
          f"{'same-cycle reuse' if options.bad else 'reuse one cycle later'}",
          flush=True)
    results = common.run_pool(run, items)

    data_ok = all(item["data"] == 0 for item in results)
    exact = all(item["slots"] == (item["I"] - 1) * (item["D"] - 1) // 2
                for item in results if item["D"] > 2)
    clean = [item for item in results if item["banks"] == 0]
    agree = all((item["banks"] == 0) == item["bipartite"] for item in results)
    r1 = next(item for item in results if (item["I"], item["D"]) == common.R1)
    r1_pages = [common.pages(size) for size in r1["use"]]
    r1_fits, _ = common.fit_direction(r1_pages)

    ok = True
    ok &= common.verdict("(a) data, every setting", data_ok)
    ok &= common.verdict("(b) no cycle writes the slot it reads",
                         all(item["shared"] == 0 for item in results))
    ok &= common.verdict("(c) slots equal (I - 1)(D - 1) / 2 for D > 2",
                         exact)
    ok &= common.verdict("(b) simulation agrees with the bipartite test",
                         agree)
    common.verdict(f"(b) banks, {len(clean)} of {len(results)} settings "
                   f"({100 * len(clean) / len(results):.1f}%)",
                   len(clean) == len(results))
    common.verdict(f"(b) banks at I = 255, D = 32: {r1['banks']} "
                   "conflicting cycles", r1["banks"] == 0)
    common.verdict(f"(c) R1 storage {r1['use']} bytes, pages {r1_pages}, "
                   f"direction fit {r1_fits}", r1_fits)
    failing = [(item["I"], item["D"]) for item in results if item["banks"]]
    print(f"first failing settings {failing[:12]}")
    print("(d) state: a slot number and a colour bit for every byte in "
          f"flight, {r1['slots']} x 13 bits a path at R1, "
          f"{16 * r1['slots'] * 13} bits a direction")
    print("(e) pipeline: none beyond the one-ahead prefetch")
    print(f"summary: attempt 2 clean on {len(clean)}/{len(results)} "
          f"settings; {time.time() - start:.0f} s")
    common.finish(ok)


if __name__ == "__main__":
    main()
