#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py  Reference vectors for the scalar unit testbenches
# =============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import qru_model as model  # noqa: E402


def word(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


# =============================================================================
# Inverse square root and reciprocal
# =============================================================================

def root_inputs(rng, bits, mantissa_low, mantissa_high, per_position):
    inputs = list(range(mantissa_low, mantissa_high))
    for lead in range(bits):
        inputs += [1 << lead, (1 << (lead + 1)) - 1]
        inputs += [rng.randrange(1 << lead, 1 << (lead + 1)) for _ in range(per_position)]
    inputs += [1, (1 << bits) - 1]
    return inputs


def write_roots(directory, rng):
    with open(os.path.join(directory, "invsqrt.txt"), "w") as out:
        for x in root_inputs(rng, 36, 1 << 14, 1 << 16, 400):
            y, e = model.invsqrt(x)
            out.write(f"{x:09x} {y:04x} {e:02x}\n")
    with open(os.path.join(directory, "recip.txt"), "w") as out:
        for x in root_inputs(rng, 24, 1 << 15, 1 << 16, 400):
            z, k = model.recip(x)
            out.write(f"{x:06x} {z:04x} {k:02x}\n")


# =============================================================================
# Tones
# =============================================================================

def random_entry(rng, scale):
    low = -(1 << (scale - 1))
    high = (1 << (scale - 1)) - 1
    return (rng.randint(low, high), rng.randint(low, high))


def random_p(rng):
    style = rng.randrange(4)
    if style == 0:
        return [random_entry(rng, 16) for _ in range(16)]
    if style == 1:
        scale = rng.randint(1, 16)
        return [random_entry(rng, scale) for _ in range(16)]
    if style == 2:
        return [random_entry(rng, rng.randint(1, 16)) for _ in range(16)]
    return [random_entry(rng, 16) if rng.random() < 0.3 else (0, 0) for _ in range(16)]


def extreme_p(rng):
    choices = [-32768, 32767, -32767, 0]
    return [(rng.choice(choices), rng.choice(choices)) for _ in range(16)]


def random_config(rng):
    m = rng.randint(2, 16)
    n = rng.randrange(m)
    t = rng.randint(0, n)
    return m, n, t


def edge_tones(rng):
    tones = []
    for m in range(2, 17):
        for n in range(m):
            for t in range(n + 1):
                tones.append((m, n, t, random_p(rng)))
    for _ in range(200):
        m, n, t = random_config(rng)
        p = random_p(rng)
        kind = rng.randrange(7)
        if kind == 0:
            p[n:m] = [(0, 0)] * (m - n)
        elif kind == 1:
            p[n] = (0, 0)
        elif kind == 2:
            n = m - 1
            t = rng.randint(0, n)
        elif kind == 3:
            t = n
        elif kind == 4:
            p = extreme_p(rng)
        elif kind == 5:
            p = [(-32768, -32768)] * 16
        else:
            p[n:m] = [(0, 0)] * (m - n)
            p[t:n] = [(0, 0)] * (n - t)
        tones.append((m, n, t, p))
    tones.append((16, 15, 0, [(32767, 32767)] * 16))
    tones.append((16, 0, 0, [(-32768, -32768)] * 16))
    tones.append((16, 15, 0, [(0, 0)] * 16))
    tones.append((2, 1, 0, [(1, 0)] * 16))
    tones.append((2, 0, 0, [(0, 1)] + [(0, 0)] * 15))
    return tones


def tone_line(m, n, t, p):
    reflection = model.householder(p, m, n)
    swaps = model.givens(p, reflection["alpha"], n, t)
    sat = reflection["sat"] or model.givens_sat(swaps)
    fields = [m, n, t, int(reflection["zero_tail"]), int(sat), word(reflection["alpha"])]
    fields += [word(value) for value in p]
    fields += [word(value) for value in reflection["x"]]
    fields += [word(value) for value in reflection["w"]]
    fields.append(len(swaps))
    for c, s, r, _ in swaps:
        fields += [word(c), word(s), r & 0xFFFF]
    return " ".join(f"{value:x}" for value in fields) + "\n"


def write_tones(directory, rng, count):
    tones = edge_tones(rng)
    for _ in range(count):
        m, n, t = random_config(rng)
        tones.append((m, n, t, random_p(rng)))
    rng.shuffle(tones)
    counts = dict(zero_tail=0, pivot_zero=0, last=0, no_swap=0, alpha_sat=0, r_sat=0, zero_norm=0)
    with open(os.path.join(directory, "tones.txt"), "w") as out:
        for m, n, t, p in tones:
            out.write(tone_line(m, n, t, p))
            reflection = model.householder(p, m, n)
            swaps = model.givens(p, reflection["alpha"], n, t)
            counts["zero_tail"] += reflection["zero_tail"]
            counts["pivot_zero"] += p[n] == (0, 0)
            counts["last"] += n == m - 1
            counts["no_swap"] += n == t
            counts["alpha_sat"] += reflection["sat"]
            counts["r_sat"] += model.givens_sat(swaps)
            counts["zero_norm"] += any(norm == 0 for _, _, _, norm in swaps)
    print(" ".join(f"{key}={value}" for key, value in counts.items()))
    return len(tones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--tones", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    write_roots(args.directory, rng)
    total = write_tones(args.directory, rng, args.tones)
    print(f"wrote {total} tones to {args.directory}")


if __name__ == "__main__":
    main()
