#!/usr/bin/env python3
"""Acceptance band of the line search, from the integer steps of the specification.

Tracks are circles through the beam axis in the chamber of the specification's
"Track acceptance". Each is mapped, binned and searched as one engine does, at the
recommended setting, and its segments are chained. Writes one line a diameter.
"""

import argparse
import math
import multiprocessing
import random

BIN = math.pi / 224
QUARTER_BIN = math.pi / 2 / 448
LAYERS = 16
THRESHOLDS = [math.ceil(4096 * math.tan(m * BIN) / (1 + math.tan(m * BIN))) for m in range(1, 56)] + [2048]
ROTATION = [(round(1023 * math.cos((h - 8 + 0.5) * BIN)), round(1023 * math.sin((h - 8 + 0.5) * BIN))) for h in range(128)]

COL_ANG = [417, 428, -417, -428]
COLUMNS = [(round(511 * math.cos(a * QUARTER_BIN)), round(511 * math.sin(a * QUARTER_BIN))) for a in COL_ANG]
D_OFF = 531
D_SHIFT = 13
MISS_MAX = 2
MISS_HALF = 2
TOL_ANG = 32
TOL_D = 112
SLOPE = 22
WINDOW_HALF = 3


def conformal(lx, ly):
    r2 = lx * lx + ly * ly
    if r2 == 0:
        return None
    e = r2.bit_length() - 1
    q = (2**32 - 1) // ((r2 << 16) >> e)

    def scale(a):
        return (a * q) << (12 - e) if e <= 12 else (a * q) >> (e - 12)

    u, v = scale(lx), scale(ly)
    if not (-2**16 <= u < 2**16 and -2**16 <= v < 2**16):
        return None
    return u, v


def k_of(a, s):
    p = (4096 * a) // s
    return sum(1 for t in THRESHOLDS if p >= t)


def bin_of(lx, ly):
    if lx > 0 and 0 <= ly <= lx:
        return 8 + k_of(ly, lx + ly)
    if lx > 0 and ly > lx:
        return 119 - k_of(lx, lx + ly)
    if lx > 0 and ly < 0:
        k = k_of(-ly, lx - ly)
        return 7 - k if k <= 7 else None
    if lx <= 0 and ly > 0:
        k = k_of(-lx, ly - lx)
        return 120 + k if k <= 7 else None
    return None


def track_hits(diameter, normal, sign, missing=()):
    hits = []
    for layer in range(LAYERS):
        r = 15000 + 1000 * layer
        if r <= diameter and layer not in missing:
            phi = normal - sign * math.acos(r / diameter)
            hits.append((layer, round(r * math.cos(phi)), round(r * math.sin(phi))))
    return hits


def segments(hits):
    store = {}
    for layer, x, y in hits:
        mapped = conformal(x, y)
        b = bin_of(x, y)
        if mapped is None or b is None:
            continue
        slots = store.setdefault(b, [])
        if len(slots) < 4:
            slots.append((layer, mapped[0], mapped[1]))

    dbins = {}
    for h, slots in store.items():
        cp, sp = ROTATION[h]
        for layer, u_map, v_map in slots:
            u = (u_map * cp + v_map * sp) >> 13
            w = (v_map * cp - u_map * sp) >> 13
            assert 0 <= u < 2**14 and -128 <= w <= 127
            for k, (c, s) in enumerate(COLUMNS):
                rho = u * c + w * s
                t = w * c - u * s
                q = (t * 919) >> 16
                x = rho - 64 * D_OFF
                for o in range(-WINDOW_HALF, WINDOW_HALF + 1):
                    d = (x + o * q) >> D_SHIFT
                    if 0 <= h + o <= 127 and 0 <= d <= 7:
                        dbins.setdefault((h + o, k), []).append((layer, d))

    found = []
    for (b, k), entries in sorted(dbins.items()):
        best = None
        for j in range(7):
            mask = 0
            for layer, d in entries:
                if d in (j, j + 1):
                    mask |= 1 << layer
            n = bin(mask).count("1")
            low = bin(mask & 0xFF).count("1")
            if LAYERS - n <= MISS_MAX and 8 - low <= MISS_HALF and 8 - (n - low) <= MISS_HALF:
                if best is None or n > best[1]:
                    best = (j, n)
        if best is not None:
            found.append((b, k, best[0]))
    return found


def chains(found):
    table = []
    for b, k, j in found:
        g = (4 * (b - 8) + 2 + COL_ANG[k]) % 1792
        sign = 1 if COL_ANG[k] >= 0 else -1
        for g_open, j_open, sign_open in table:
            dg = (g - g_open) % 1792
            if dg > 896:
                dg -= 1792
            if sign == sign_open and abs(dg) <= TOL_ANG and abs(64 * (j - j_open) + sign * SLOPE * dg) <= TOL_D:
                break
        else:
            table.append((g, j, sign))
    return len(table)


def scan(job):
    diameter, count, missing_layers = job
    rng = random.Random(diameter)
    lost = 0
    split = 0
    for _ in range(count):
        sign = rng.choice((1, -1))
        middle = rng.uniform(0, math.pi / 2)
        missing = rng.sample(range(LAYERS), missing_layers)
        found = segments(track_hits(diameter, middle + sign * math.acos(22000 / diameter), sign, missing))
        if not found:
            lost += 1
        elif chains(found) != 1:
            split += 1
    return diameter, count, lost, split


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=195000)
    parser.add_argument("--last", type=int, default=345000)
    parser.add_argument("--step", type=int, default=5000)
    parser.add_argument("--tracks", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--missing", type=int, default=0, help="layers without a hit, chosen at random")
    args = parser.parse_args()

    jobs = [(d, args.tracks, args.missing) for d in range(args.first, args.last + 1, args.step)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(scan, jobs)
    print(f"missing layers {args.missing}")
    print("diameter  tracks  lost  more_than_one_chain")
    for diameter, count, lost, split in results:
        print(f"{diameter:8d}  {count:6d}  {lost:4d}  {split:4d}")


if __name__ == "__main__":
    main()
