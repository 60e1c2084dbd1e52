#!/usr/bin/env python3
# Paired rings over four banks

import argparse
import time

import numpy as np

import common


def rings(block, depth):
    """Ring size, ring index, role and slot offsets of every branch."""
    size = -(-depth // 4) * 4
    branch = np.arange(block)
    remainder = depth * branch % block
    late = depth * branch // block
    partner = (block - branch) % block
    low = np.minimum(branch, partner)

    # the first branch must read its slot before the second one writes it
    low_first = depth * low % block + low <= block
    first = np.where(low_first, branch == low, branch != low)
    ring = np.maximum(low - 1, 0)
    write_offset = np.where(first, 0, late[partner])
    read_offset = np.where(first, late, depth - 1)
    return size, ring, write_offset, read_offset


def solve_labels(block, depth, budget=200000):
    """Per-ring bank labels such that write and read never share a bank."""
    size, ring, write_offset, read_offset = rings(block, depth)
    inverse = pow(depth, -1, block)
    count = (block - 1) // 2
    forbidden = [[] for _ in range(count)]
    for position in range(block):
        read_branch = (position + 1) * inverse % block
        if ((depth - 1) * position < 2
                or (depth - 1) * read_branch < 2):
            continue
        a, b = ring[position], ring[read_branch]
        gap = (write_offset[position] - read_offset[read_branch]) % 4
        if a == b:
            if gap == 0:
                return None, "same ring"
            continue
        # label[a] - label[b] must not equal gap
        forbidden[a].append((b, gap))
        forbidden[b].append((a, (-gap) % 4))

    # depth-first search, most constrained ring first
    label = [-1] * count
    steps = 0

    def options(node):
        taken = {(label[other] + gap) % 4 for other, gap in forbidden[node]
                 if label[other] >= 0}
        return [value for value in range(4) if value not in taken]

    def search():
        nonlocal steps
        steps += 1
        if steps > budget:
            raise TimeoutError
        open_nodes = [node for node in range(count) if label[node] < 0]
        if not open_nodes:
            return True
        node = min(open_nodes, key=lambda item: len(options(item)))
        for value in options(node):
            label[node] = value
            if search():
                return True
        label[node] = -1
        return False

    try:
        found = search()
    except TimeoutError:
        return None, "search budget"
    return (label, "solved") if found else (None, "no labels")


def place(slot, ring, label, size):
    bank = (slot + label[ring]) % 4
    return bank, ring * (size // 4) + slot // 4


def run(item):
    block, depth, bad = item
    size, ring, write_offset, read_offset = rings(block, depth)
    labels, status = solve_labels(block, depth)
    solved = labels is not None
    if bad or not solved:
        labels = [0] * ((block - 1) // 2)
    labels = np.array(labels, dtype=np.int64)
    path = common.downstream(block, depth)

    # both slots from the block counter of the cycle
    counter = path["block"] % size
    branch = path["branch"]
    write_slot = (counter - write_offset[branch]) % size
    write_space, write_address = place(write_slot, ring[branch], labels, size)
    read_branch = path["read_branch"]
    read_slot = (counter - read_offset[read_branch]) % size
    read_space, read_address = place(read_slot, ring[read_branch], labels,
                                     size)

    result = common.check_path(path, write_space, write_address,
                               read_space, read_address)
    result.update(I=block, D=depth, status=status, solved=solved,
                  use=common.space_use(path, write_space, write_address, 4),
                  layout=(block - 1) // 2 * size)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="bank by slot alone, no ring labels")
    parser.add_argument("--max-depth", type=int, default=64)
    options = parser.parse_args()

    start = time.time()
    items = [(block, depth, options.bad)
             for block, depth in common.sweep_configs(options.max_depth)]
    print(f"attempt 3: {len(items)} settings, "
          f"{'no ring labels' if options.bad else 'ring labels solved'}",
          flush=True)
    results = common.run_pool(run, items)

    data_ok = all(item["data"] == 0 for item in results)
    clean = [item for item in results if item["banks"] == 0]
    solved = [item for item in results if item["solved"]]
    agree = all(item["banks"] == 0 for item in solved)
    status = {}
    for item in results:
        status[item["status"]] = status.get(item["status"], 0) + 1
    r1 = next(item for item in results if (item["I"], item["D"]) == common.R1)
    r1_pages = [common.pages(size) for size in r1["use"]]
    r1_fits, free = common.fit_direction(r1_pages)

    ok = True
    ok &= common.verdict("(a) data, every setting", data_ok)
    ok &= common.verdict("(b) banks clean wherever labels were found",
                         agree or options.bad)
    common.verdict(f"(b) banks, {len(clean)} of {len(results)} settings "
                   f"({100 * len(clean) / len(results):.1f}%)",
                   len(clean) == len(results))
    print(f"label search: {status}")
    ok &= common.verdict(f"(b) banks at I = 255, D = 32: {r1['banks']} "
                         "conflicting cycles", r1["banks"] == 0)
    ok &= common.verdict(f"(c) R1 storage {r1['use']} bytes a bank "
                         f"({r1['layout']} laid out, need 3937), pages "
                         f"{r1_pages}, 16 paths a direction fit {r1_fits}, "
                         f"free pages {free}", r1_fits)
    failing = [(item["I"], item["D"]) for item in results if item["banks"]]
    print(f"first failing settings {failing[:12]}")
    print("(d) state: block counter mod ring size, running sums of branch, "
          "D*j mod I and floor(D*j/I) for write and read, plus a 2-bit "
          f"label a ring, {16 * 127 * 2} bits a direction at I = 255")
    print("(e) pipeline: none beyond the one-ahead prefetch")
    print(f"summary: attempt 3 clean on {len(clean)}/{len(results)} settings, "
          f"R1 {'fits' if r1_fits and r1['banks'] == 0 else 'fails'}; "
          f"{time.time() - start:.0f} s")
    common.finish(ok)


if __name__ == "__main__":
    main()
