#!/usr/bin/env python3
# Branch colouring over two banks

import argparse
import math
import time

import numpy as np

import common


def constraints(block, depth):
    inverse = pow(depth, -1, block)
    edges = []
    for position in range(block):
        write_delay = (depth - 1) * position
        read_branch = (position + 1) * inverse % block
        read_delay = (depth - 1) * read_branch
        if write_delay >= 2 and read_delay >= 2:
            edges.append((position, read_branch, read_delay & 1))
    return edges


def plan(block, depth, bad):
    flip, conflicts = common.solve_parity(range(block),
                                          constraints(block, depth))
    if bad:
        flip = {position: 0 for position in range(block)}

    # one FIFO a branch and colour, every second block of the branch
    size = np.zeros(block, dtype=np.int64)
    for branch in range(1, block):
        delay = (depth - 1) * branch
        if delay >= 2:
            size[branch] = (delay - 1) // (2 * block) + 1
    base = np.concatenate(([0], np.cumsum(size)[:-1]))
    flip = np.array([flip[position] for position in range(block)])
    return flip, size, base, conflicts


def place(block, branch, arrival_block, flip, size, base):
    colour = (arrival_block + branch + flip[branch]) & 1
    slot = (arrival_block >> 1) % np.maximum(size[branch], 1)
    return colour, base[branch] + slot


def odd_fixed_branch(block, depth):
    # the read branch equals the write branch where (D - 1) j = 1 (mod I)
    if math.gcd(depth - 1, block) != 1:
        return False
    branch = pow(depth - 1, -1, block)
    return bool(branch & 1) and (depth - 1) * branch >= 2


def run(item):
    block, depth, bad = item
    flip, size, base, conflicts = plan(block, depth, bad)
    path = common.downstream(block, depth)

    # write from the arrival counters, read from the departure counters
    write_space, write_address = place(block, path["branch"], path["block"],
                                       flip, size, base)
    arrival = path["read_arrival"]
    read_space, read_address = place(block, arrival % block,
                                     arrival // block, flip, size, base)
    result = common.check_path(path, write_space, write_address,
                               read_space, read_address)
    result.update(I=block, D=depth, predicted=conflicts == 0,
                  use=common.space_use(path, write_space, write_address, 2),
                  fixed_odd=odd_fixed_branch(block, depth))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="colour by arrival parity alone")
    parser.add_argument("--max-depth", type=int, default=64)
    options = parser.parse_args()

    start = time.time()
    items = [(block, depth, options.bad)
             for block, depth in common.sweep_configs(options.max_depth)]
    print(f"attempt 1: {len(items)} settings, "
          f"{'arrival parity only' if options.bad else 'h(j) solved per setting'}",
          flush=True)
    results = common.run_pool(run, items)

    # checks per setting
    data_ok = all(item["data"] == 0 for item in results)
    covered = [item for item in results if item["banks"] == 0]
    agree = all((item["banks"] == 0) == item["predicted"] for item in results)
    fixed = [item for item in results
             if item["banks"] and item["fixed_odd"]]
    r1 = next(item for item in results if (item["I"], item["D"]) == common.R1)
    r1_pages = [common.pages(size) for size in r1["use"]]
    r1_fits, _ = common.fit_direction(r1_pages)

    ok = True
    ok &= common.verdict("(a) data, every setting", data_ok)
    common.verdict(f"(b) banks, {len(covered)} of {len(results)} settings "
                   f"({100 * len(covered) / len(results):.1f}%)",
                   len(covered) == len(results))
    ok &= common.verdict("(b) simulation agrees with the h(j) solvability "
                         "test", agree)
    common.verdict(f"(b) banks at I = 255, D = 32: {r1['banks']} "
                   "conflicting cycles", r1["banks"] == 0)
    common.verdict(f"(c) R1 storage {r1['use']} bytes, pages {r1_pages}, "
                   f"direction fit {r1_fits}",
                   r1_fits and sum(r1["use"]) <= 4096)
    failing = [(item["I"], item["D"]) for item in results if item["banks"]]
    print(f"failing settings with an odd fixed branch: {len(fixed)} "
          f"of {len(failing)}; first ones {failing[:12]}")
    print("(d) state: h(j) 1 bit, FIFO base 12 bits and size 7 bits a branch, "
          f"{16 * 255 * 20} bits a direction")
    print("(e) pipeline: none beyond the one-ahead prefetch")
    print(f"summary: attempt 1 covers {len(covered)}/{len(results)} settings, "
          f"not I = 255, D = 32; {time.time() - start:.0f} s")
    common.finish(ok)


if __name__ == "__main__":
    main()
