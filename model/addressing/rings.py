#!/usr/bin/env python3
# Ring addressing for odd depths

import argparse
import math
import random
import sys


class Config:
    """Constants of one map, as the configuration unit derives them at ALLOC"""

    def __init__(self, length, depth, direction):
        self.I = length
        self.D = depth
        self.direction = direction
        self.stored = length > 1 and depth > 1
        span2 = 2 * length
        self.N2 = span2
        self.H = (depth - 1) // 2
        self.S = self.H + 1
        self.D2 = depth % span2
        self.Dq = depth // span2
        self.Dinv2 = pow(depth, -1, span2) if self.stored else 1
        self.Dinv = self.Dinv2 % length
        self.span = (depth - 1) * (length - 1)
        self.Qs, self.Ps = divmod(self.span, span2)
        # start position of the map's first slot in its framing
        self.a_start = 0 if direction == 0 else self.D2
        # step constants of the write side and the read side: (step_a, step_p, step_j, base)
        if direction == 0:
            base_r = (self.Dinv2 + (depth - 1) * self.Dinv - 1) // span2
            assert (self.Dinv2 + (depth - 1) * self.Dinv - 1) % span2 == 0
            self.write_steps = (1, self.D2, 1, self.Dq)
            self.read_steps = (self.Dinv2, 1, self.Dinv, base_r)
        else:
            pw = (1 - (depth - 1) * self.Dinv) % span2
            base_w = (1 - (depth - 1) * self.Dinv - pw) // span2
            self.write_steps = (1, pw, self.Dinv, base_w)
            self.read_steps = (self.D2, 1, 1, -self.Dq)
        sizes = [0, 0]
        for m in range(1, length):
            sizes[m % 2] += self.S
        self.space = sizes if self.stored else [0, 0]


def record(length, depth, quotient, enable, direction):
    """Fields of the configuration record that a commit carries to the pipe"""
    cfg = Config(length, depth, direction)
    span2 = cfg.N2
    stored = enable and cfg.stored
    base = cfg.read_steps[3] if direction == 0 else cfg.write_steps[3]
    a0, _, q0 = direct(cfg, cfg.a_start, 1) if direction == 1 and stored else (0, 0, 0)
    return {
        "I": length, "D": depth, "Q": quotient, "EN": int(enable),
        "D2": cfg.D2, "Dq": cfg.Dq, "E": cfg.Dinv2 if stored else 0,
        "base": base if stored else 0, "Qs": cfg.Qs, "Ps": cfg.Ps, "a0": a0, "q0": q0,
    }


def direct(cfg, position, side):
    """(a, p, Q) of the byte that arrives (side 0) or departs (side 1) at a framed position"""
    I, D, N2 = cfg.I, cfg.D, cfg.N2
    if cfg.direction == 0:
        a = position if side == 0 else (cfg.Dinv2 * position) % N2
        delay = (D - 1) * (a % I)
    else:
        if side == 0:
            a = position
            j = (a * cfg.Dinv - 1) % I
        else:
            j = (position - 1) % I
        delay = (D - 1) * (I - 1 - j)
        if side == 1:
            a = (position - delay) % N2
    e = a + delay
    return a, e % N2, e // N2


def step(cfg, state, steps):
    """Advance (a, p, Q) by one position with running sums only"""
    a, p, q = state
    sa, sp, sj, base = steps
    I, N2 = cfg.I, cfg.N2
    j = (a % I) if cfg.direction == 0 else ((p - 1) % I)
    wrap_a = a + sa >= N2
    wrap_p = p + sp >= N2
    wrap_j = j + sj >= I
    sign = 1 if cfg.direction == 0 else -1
    q = q + base - wrap_a + wrap_p - sign * cfg.H * wrap_j
    return ((a + sa) % N2, (p + sp) % N2, q)


def place(cfg, a, p, q, pointer, write):
    """Space parity and address of one access in its map"""
    N2, S = cfg.N2, cfg.S
    m = min(a, N2 - a)
    first = p < N2 - a or (p == N2 - a and a < cfg.I)
    if write:
        slot = pointer if first else (pointer + 1 + q) % S
    else:
        slot = (pointer - q) % S if first else (pointer + 1) % S
    return m % 2, ((m - 1) // 2) * S + slot


class Map:
    """One map of a path: framing counters, both sides' running sums, memory"""

    def __init__(self, cfg, check):
        self.cfg = cfg
        self.check = check
        self.position = cfg.a_start
        self.block = 0
        self.write_state = direct(cfg, cfg.a_start, 0)
        self.read_state = direct(cfg, cfg.a_start, 1)
        self.memory = [dict(), dict()]

    def pointer(self, block):
        return block % self.cfg.S

    def advance(self):
        cfg = self.cfg
        self.write_state = step(cfg, self.write_state, cfg.write_steps)
        self.read_state = step(cfg, self.read_state, cfg.read_steps)
        self.position += 1
        if self.position == cfg.N2:
            self.position = 0
            self.block += 1
        if self.check:
            assert self.write_state == direct(cfg, self.position, 0), (cfg.I, cfg.D, self.position)
            assert self.read_state == direct(cfg, self.position, 1), (cfg.I, cfg.D, self.position)

    def stored(self, a):
        return self.cfg.stored and a % self.cfg.I != 0


def run(length, depth, direction, slots, seed, bad=False):
    """Drive one path slot by slot and compare every departure with the schedule"""
    cfg = Config(length, depth, direction)
    path = Map(cfg, check=True)
    rng = random.Random(seed)
    sent = {}
    failures = 0
    if direction == 0:
        departs = lambda t: t - (depth - 1) * ((t * cfg.Dinv) % length)
    else:
        def departs(t):
            n = t - cfg.span
            return n + (depth - 1) * (n % length)
    read_word = None
    for t in range(slots):
        data = rng.randrange(256)
        sent[t] = data
        # read for this slot happened in the previous cycle (prefetch)
        a, p, q = path.write_state
        write_space = None
        if path.stored(a):
            space, address = place(cfg, a, p, q, path.pointer(path.block), True)
            assert address < cfg.space[space], (length, depth, address, cfg.space)
            path.memory[space][address] = (t, data)
            write_space = space
        # the departing byte of this slot
        arrival = departs(t)
        if arrival == t:
            got = data
        elif read_word is None:
            got = None
        else:
            got = read_word
        if arrival >= 0 and arrival != t and got != (arrival, sent[arrival]):
            failures += 1
        if arrival == t and got != data:
            failures += 1
        # prefetch for the next slot, in the same cycle as the write
        path.advance()
        a, p, q = path.read_state
        read_word = None
        if path.stored(a):
            space, address = place(cfg, a, p, q, path.pointer(path.block), False)
            if bad:
                space, address = place(cfg, a, p, q, path.pointer(path.block) + 1, False)
            if write_space is not None and space == write_space:
                failures += 1
            read_word = path.memory[space].get(address)
    return cfg, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="read one ring slot late; must fail")
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    pairs = []
    lengths = range(1, 64) if not args.quick else range(1, 20)
    for length in lengths:
        for depth in range(1, 80, 2):
            if math.gcd(length, depth) == 1:
                pairs.append((length, depth))
    pairs += [(255, 31), (255, 127), (254, 255), (2, 4095), (255, 511), (128, 65)]
    total_failures = 0
    for length, depth in pairs:
        for direction in (0, 1):
            slots = 2 * (depth - 1) * max(length - 1, 1) + 6 * length + 50
            cfg, failures = run(length, depth, direction, min(slots, 400000), length * 7919 + depth, args.bad)
            need = (length - 1) * (depth - 1) // 2
            have = sum(cfg.space)
            if have - need > max(length - 1, 0):
                print(f"FAIL size I={length} D={depth}: {have} bytes for {need}")
                failures += 1
            if failures:
                print(f"FAIL I={length} D={depth} direction={direction}: {failures} wrong slots")
            total_failures += failures
    print(f"{len(pairs)} settings, both directions: {total_failures} failures")
    print("PASS" if total_failures == 0 else "FAIL")
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main())
