#!/usr/bin/env python3
# Fulmar-STE test case generator

import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ste_model as model

GENERATOR = "model/gen_cases.py"
DEFAULT_WEIGHTS = [31 - 2 * e for e in range(16)]
TEXTURE_MARGIN = 320


def mix(z):
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def noise(seed, *coords, modulus):
    # Hash integer coordinates instead of using NumPy's generators, whose streams
    # may change between releases.
    shape = np.broadcast(*[np.asarray(x) for x in coords]).shape
    z = np.full(shape, (seed * 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF, dtype=np.uint64)
    for index, coord in enumerate(coords):
        value = np.asarray(coord, dtype=np.int64).astype(np.uint64)
        z = mix(z ^ (value + np.uint64((0x632BE59BD9B4E019 * (index + 1)) & 0xFFFFFFFFFFFFFFFF)))
    return (z % np.uint64(modulus)).astype(np.int64)


def texture_grid(seed, height, span, contrast):
    # Sum band-limited value noise. White noise would alias under the fractional
    # shift between the views and hide the true plane.
    xs = np.arange(span)[None, :]
    ys = np.arange(height)[:, None]
    total = np.zeros((height, span), dtype=np.int64)
    for octave, (spacing, amplitude) in enumerate(((2, contrast), (5, 2 * contrast), (13, 2 * contrast))):
        knots = noise(seed + octave, ys // 2 + octave, np.arange(span // spacing + 2)[None, :],
                      modulus=2 * amplitude + 1) - amplitude
        cell = np.broadcast_to(xs // spacing, (height, span))
        frac = xs % spacing
        total += (np.take_along_axis(knots, cell, axis=1) * (spacing - frac)
                  + np.take_along_axis(knots, cell + 1, axis=1) * frac) // spacing
    return np.clip(128 + total, 4, 251)


def texture_at(grid, x256, y):
    index = (x256 >> 8) + TEXTURE_MARGIN
    frac = x256 & 255
    g0 = grid[y, index]
    g1 = grid[y, index + 1]
    return (g0 * (256 - frac) + g1 * frac + 128) >> 8


def render(width, height, layers, seed, sensor=2):
    # Render each plane layer
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    span = width + 2 * TEXTURE_MARGIN
    grids = [texture_grid(seed + 17 * n, height, span, layer.get("grain", 40)) for n, layer in enumerate(layers)]
    left = np.zeros((height, width), dtype=np.int64)
    right = np.zeros((height, width), dtype=np.int64)
    front_left = np.full((height, width), -1, dtype=np.int64)
    front_right = np.full((height, width), -1, dtype=np.int64)
    truth = np.zeros((height, width), dtype=np.int64)

    for grid, layer in zip(grids, layers):
        d0, a, b = layer["d0"], layer["a"], layer["b"]
        x0, x1, y0, y1 = layer.get("box", (0, width, 0, height))

        # Sample the layer in the left view
        d_left = np.broadcast_to(d0 + 2 * a * xs + 2 * b * ys, (height, width))
        inside = (xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)
        take = inside & (d_left > front_left)
        left = np.where(take, texture_at(grid, np.broadcast_to(256 * xs, (height, width)),
                                         np.broadcast_to(ys, (height, width))), left)
        truth = np.where(take, model.pack_plane(d_left, a, b), truth)
        front_left = np.where(take, d_left, front_left)

        # Find the left position seen by each right pixel
        x256 = (256 * (256 * xs + d0 + 2 * b * ys)) // (256 - 2 * a)
        x256 = np.broadcast_to(x256, (height, width))
        d_right = d0 + (2 * a * x256) // 256 + 2 * b * ys
        left_x = x256 >> 8
        inside = (left_x >= x0) & (left_x < x1) & (ys >= y0) & (ys < y1)
        take = inside & (d_right > front_right)
        right = np.where(take, texture_at(grid, x256, np.broadcast_to(ys, (height, width))), right)
        front_right = np.where(take, d_right, front_right)

    # Add sensor grain
    left = np.clip(left + noise(seed + 101, ys, xs, modulus=2 * sensor + 1) - sensor, 0, 255)
    right = np.clip(right + noise(seed + 102, ys, xs, modulus=2 * sensor + 1) - sensor, 0, 255)
    return left, right, truth


def random_planes(seed, width, height, dmax, slope):
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    d = noise(seed, ys, xs, 0, modulus=256 * dmax + 1)
    a = noise(seed, ys, xs, 1, modulus=2 * slope + 1) - slope
    b = noise(seed, ys, xs, 2, modulus=2 * slope + 1) - slope
    return model.pack_plane(d, a, b)


def case_workload():
    width, height, dmax = 64, 32, 24
    layers = [
        dict(d0=6 * 256 + 40, a=6, b=-4),
        dict(d0=9 * 256 + 200, a=-20, b=12, box=(42, 60, 0, 32)),
        dict(d0=15 * 256 + 128, a=0, b=0, box=(16, 36, 8, 24), grain=50),
        dict(d0=18 * 256 + 64, a=24, b=-10, box=(2, 14, 18, 30)),
    ]
    left, right, truth = render(width, height, layers, seed=11)
    init = random_planes(12, width, height, dmax, 16)
    return dict(width=width, height=height, dmax=dmax, tau=256, seed=0x2545F491,
                weights=DEFAULT_WEIGHTS, left=left, right=right, init_right=init, truth=truth)


def case_smallest():
    width, height, dmax = 32, 8, 16
    layers = [
        dict(d0=4 * 256 + 96, a=10, b=6),
        dict(d0=9 * 256 + 16, a=-8, b=0, box=(10, 24, 2, 8), grain=60),
    ]
    left, right, truth = render(width, height, layers, seed=21)
    init = random_planes(22, width, height, dmax, 24)
    weights = [31, 31, 29, 27, 24, 20, 16, 12, 9, 6, 4, 3, 2, 1, 1, 0]
    return dict(width=width, height=height, dmax=dmax, tau=300, seed=1,
                weights=weights, left=left, right=right, init_right=init, truth=truth)


def case_slant():
    width, height, dmax = 48, 32, 32
    plane = dict(d0=9 * 256 + 104, a=12, b=3, grain=60)
    left, right, truth = render(width, height, [plane], seed=31, sensor=0)

    # Put the rendered plane only in the top-left corner of the initial map, so the
    # rest of the frame can get it only by propagation.
    init = random_planes(32, width, height, dmax, 20)
    corner = np.zeros((height, width), dtype=bool)
    corner[:4, :4] = True
    init = np.where(corner, truth, init)
    return dict(width=width, height=height, dmax=dmax, tau=512, seed=0xC0FFEE11,
                weights=DEFAULT_WEIGHTS, left=left, right=right, init_right=init, truth=truth)


def case_borders():
    width, height, dmax = 32, 16, 250
    layers = [
        dict(d0=22 * 256 + 77, a=0, b=-20),
        dict(d0=27 * 256 + 190, a=-40, b=30, box=(0, 12, 0, 16), grain=60),
        dict(d0=1 * 256 + 40, a=100, b=-2, box=(22, 32, 0, 8)),
    ]
    left, right, truth = render(width, height, layers, seed=41)

    # Mix unclamped raw words into the initial map
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    raw = noise(42, ys, xs, 3, modulus=1 << 32)
    deep = model.pack_plane(256 * dmax - 512 + noise(44, ys, xs, modulus=2048), 0, 0)
    init = np.where((xs + ys) % 3 == 0, raw, random_planes(43, width, height, dmax, 60))
    init = np.where((xs + ys) % 3 == 1, deep, init)
    init[0, 0] = 0xFFFFFFFF
    init[0, width - 1] = 0x8080FFFF
    init[height - 1, 0] = 0x7F7F0000
    weights = [31, 0, 31, 1, 17, 30, 2, 5, 8, 13, 21, 3, 0, 31, 7, 9]

    # Choose the seed that makes lane 2's seed word zero, which the lane replaces by 1.
    seed = model.rotl32(model.SEED_MIX, 16)
    return dict(width=width, height=height, dmax=dmax, tau=120, seed=seed,
                weights=weights, left=left, right=right, init_right=init, truth=truth)


def case_tall():
    width, height, dmax = 32, 72, 20
    layers = [
        dict(d0=7 * 256 + 30, a=-6, b=4),
        dict(d0=12 * 256 + 150, a=14, b=-6, box=(4, 20, 48, 72), grain=55),
        dict(d0=3 * 256 + 90, a=0, b=10, box=(18, 32, 0, 24)),
    ]
    left, right, truth = render(width, height, layers, seed=51)
    init = random_planes(52, width, height, dmax, 20)
    weights = [31, 30, 28, 25, 22, 19, 16, 13, 10, 8, 6, 4, 3, 2, 1, 1]
    return dict(width=width, height=height, dmax=dmax, tau=200, seed=0x5A17C3E9,
                weights=weights, left=left, right=right, init_right=init, truth=truth)


def case_long():
    width, height, dmax = 32, 132, 16
    layers = [
        dict(d0=4 * 256 + 60, a=-4, b=3),
        dict(d0=8 * 256 + 100, a=10, b=-5, box=(6, 22, 20, 60), grain=55),
        dict(d0=2 * 256 + 200, a=0, b=0, box=(0, 16, 96, 132), grain=60),
        dict(d0=10 * 256 + 30, a=-12, b=8, box=(18, 32, 110, 132)),
    ]
    left, right, truth = render(width, height, layers, seed=61)

    # Jitter the rendered planes for the initial map. The view candidate then wins
    # often in the first pass, and neighbouring planes seldom match.
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    d, a, b = model.unpack_plane(truth)
    d = np.clip(d + noise(62, ys, xs, 0, modulus=129) - 64, 0, 256 * dmax)
    a = a + noise(62, ys, xs, 1, modulus=5) - 2
    b = b + noise(62, ys, xs, 2, modulus=5) - 2
    init = model.pack_plane(d, a, b)
    weights = [31, 29, 27, 24, 21, 18, 15, 12, 10, 8, 6, 4, 3, 2, 1, 1]
    return dict(width=width, height=height, dmax=dmax, tau=240, seed=0x3C6EF372,
                weights=weights, left=left, right=right, init_right=init, truth=truth)


def case_wide():
    width, height, dmax = 288, 8, 20
    layers = [
        dict(d0=5 * 256 + 70, a=4, b=-3),
        dict(d0=11 * 256 + 20, a=-10, b=6, box=(120, 200, 0, 8), grain=55),
    ]
    left, right, truth = render(width, height, layers, seed=71)
    init = random_planes(72, width, height, dmax, 20)
    return dict(width=width, height=height, dmax=dmax, tau=256, seed=0x7F4A7C15,
                weights=DEFAULT_WEIGHTS, left=left, right=right, init_right=init, truth=truth)


def reg_words(case):
    weights = case["weights"]
    words = [case["width"] | case["height"] << 16,
             case["dmax"] | case["tau"] << 16,
             case["seed"]]
    for n in range(4):
        words.append(sum((weights[4 * n + i] & 0x1F) << (8 * i) for i in range(4)))
    return words + [case["width"], case["height"]]


def write_case(folder, name, case):
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    width, height = case["width"], case["height"]
    print(f"{name}: {width} x {height}, DMAX {case['dmax']}, TAU {case['tau']}, "
          f"SEED {case['seed']:08x}")

    start = time.time()
    stats = model.new_stats()
    maps = model.run_frame(case["left"], case["right"], case["init_right"], width, height,
                           case["dmax"], case["tau"], case["weights"], case["seed"], stats)
    print(f"  model ran six passes in {time.time() - start:.1f} s")

    model.write_hex(target / "regs.hex", reg_words(case), 8, GENERATOR)
    model.write_hex(target / "left.hex", case["left"].ravel(), 2, GENERATOR)
    model.write_hex(target / "right.hex", case["right"].ravel(), 2, GENERATOR)
    model.write_hex(target / "init_right.hex", case["init_right"].ravel(), 8, GENERATOR)
    for number, plane_map in enumerate(maps):
        model.write_hex(target / f"expect_pass{number}.hex", plane_map.ravel(), 8, GENERATOR)

    # Report what the case exercises
    wins = ", ".join(f"{kind} {count}" for kind, count in zip(model.KINDS, stats["wins"]))
    print(f"  wins: {wins}")
    for number, kind in enumerate(stats["kind"]):
        counts = np.bincount(kind.ravel(), minlength=len(model.KINDS))
        print(f"    pass {number}: " + " ".join(f"{k} {n}" for k, n in zip(model.KINDS, counts)))
    print(f"  clamps: d low {stats['d_low_clamps']}, d high {stats['d_high_clamps']}, slope {stats['slope_clamps']}, "
          f"view column {stats['view_clamps']}, sample row {stats['row_clamps']}, "
          f"sample column {stats['col_clamps']}, TAU {stats['tau_truncations']} "
          f"of {stats['samples']} samples")
    exact = [int(np.count_nonzero(plane_map.astype(np.int64) == case["truth"])) for plane_map in maps[0::2]]
    error = [float(np.median(np.abs((plane_map.astype(np.int64) & 0xFFFF) - (case["truth"] & 0xFFFF)))) / 256
             for plane_map in maps[0::2]]
    print(f"  left view after passes 0, 2, 4: {exact} pixels equal to the rendered plane, "
          f"median disparity error {error} px")
    changed = sum(int(np.count_nonzero(maps[n] != maps[n - 2])) for n in range(2, 6))
    print(f"  winners changed from one iteration to the next: {changed}")

    missing = [kind for kind, count in zip(model.KINDS, stats["wins"]) if count == 0]
    if missing:
        print(f"  FAIL: no wins for {', '.join(missing)}")
        return False
    return True


def write_below(folder):
    target = folder / "below"
    target.mkdir(parents=True, exist_ok=True)
    case = dict(width=16, height=8, dmax=16, tau=256, seed=1, weights=DEFAULT_WEIGHTS)
    model.write_hex(target / "regs.hex", reg_words(case), 8, GENERATOR)
    print("below: 16 x 8, registers only (the start is refused)")


def main():
    folder = model.CASE_ROOT
    builders = dict(workload=case_workload, smallest=case_smallest,
                    slant=case_slant, borders=case_borders, tall=case_tall,
                    long=case_long, wide=case_wide)
    ok = True
    for name, build in builders.items():
        ok = write_case(folder, name, build()) and ok
    write_below(folder)
    print("all cases written" if ok else "FAIL: a case lacks a winning candidate kind")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
