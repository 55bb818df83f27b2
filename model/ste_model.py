#!/usr/bin/env python3
# Fulmar-STE reference model

import sys
from pathlib import Path

import numpy as np

LANES = 4
PASSES = 6
SLOPE_LIMIT = 112
LFSR_TAPS = 0x80200003
SEED_MIX = 0x9E3779B9
KINDS = ("up", "view", "left", "pert1", "pert2")

# Sample offsets in pass coordinates
SAMPLE_U = 2 * (np.arange(25) % 5) - 4
SAMPLE_V = 2 * (np.arange(25) // 5) - 4

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"


def sext(value, bits):
    half = 1 << (bits - 1)
    return ((value & ((1 << bits) - 1)) ^ half) - half


def pack_plane(d, a, b):
    return (d & 0xFFFF) | ((a & 0xFF) << 16) | ((b & 0xFF) << 24)


def unpack_plane(word):
    return word & 0xFFFF, sext(word >> 16, 8), sext(word >> 24, 8)


def rotl32(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lane_seed(seed, lane):
    state = (seed ^ rotl32(SEED_MIX, 8 * lane)) & 0xFFFFFFFF
    return state if state else 1


def pass_setup(number):
    view = number % 2
    reverse = number in (2, 3)
    sign = -1 if reverse else 1
    match = 1 if (view == 0) != reverse else -1
    return view, reverse, sign, match


def size_supported(width, height):
    return width % 16 == 0 and 32 <= width <= 1024 and height % 4 == 0 and 8 <= height <= 768


def clamp_plane(d, a, b, dmax):
    return (np.clip(d, 0, 256 * dmax),
            np.clip(a, -SLOPE_LIMIT, SLOPE_LIMIT),
            np.clip(b, -SLOPE_LIMIT, SLOPE_LIMIT))


def perturb_deltas(state, step):
    if step == 1:
        return sext(state, 10), sext(state >> 10, 5), sext(state >> 15, 5)
    return sext(state, 8), sext(state >> 8, 4), sext(state >> 12, 4)


class PassContext:

    def __init__(self, reference, other, other_map, dmax, tau, weights, sign, match):
        self.F = reference
        self.O = other
        self.other_map = other_map
        self.height, self.width = reference.shape
        self.dmax = dmax
        self.tau = tau
        self.weights = weights
        self.sign = sign
        self.match = match

        # Build reference samples and weights
        self.sample_rows = np.clip(np.arange(self.height)[:, None] + SAMPLE_V, 0, self.height - 1)
        sample_cols = np.clip(np.arange(self.width)[:, None] + SAMPLE_U, 0, self.width - 1)
        self.R = reference[self.sample_rows[:, None, :], sample_cols[None, :, :]]
        self.weight_map = weights[np.abs(self.R - reference[:, :, None]) >> 4]

    def cost(self, r, c, d, a, b, stats=None):
        ap = self.sign * a
        bp = self.sign * b
        ds = d[:, None] + 2 * ap[:, None] * SAMPLE_U + 2 * bp[:, None] * SAMPLE_V
        q = 256 * (c[:, None] + SAMPLE_U) - self.match * ds
        if q.size and (q.min() < -(1 << 20) or q.max() >= (1 << 20)):
            raise ValueError("sample position exceeds 21 bits")

        q4 = q >> 4
        col = q4 >> 4
        frac = q4 & 15
        rows = self.sample_rows[r]
        p0 = self.O[rows, np.clip(col, 0, self.width - 1)]
        p1 = self.O[rows, np.clip(col + 1, 0, self.width - 1)]
        interp = 16 * p0 + frac * (p1 - p0)
        diff = np.abs(interp - 16 * self.R[r, c])
        trunc = np.minimum(diff, self.tau)

        if stats is not None:
            stats["col_clamps"] += int(np.count_nonzero((col < 0) | (col + 1 > self.width - 1)))
            stats["tau_truncations"] += int(np.count_nonzero(diff > self.tau))
            stats["samples"] += diff.size
        return (self.weight_map[r, c] * trunc).sum(axis=1)


def lane_states(states, height, width):
    # Step each lane's LFSR over its rows
    first = np.zeros((height, width), dtype=np.int64)
    second = np.zeros((height, width), dtype=np.int64)
    for lane in range(LANES):
        state = states[lane]
        for row in range(lane, height, LANES):
            for col in range(width):
                state = lfsr_step(state)
                first[row, col] = state
                state = lfsr_step(state)
                second[row, col] = state
        states[lane] = state
    return first, second


def new_stats():
    keys = ("d_low_clamps", "d_high_clamps", "slope_clamps", "view_clamps", "row_clamps", "col_clamps",
            "tau_truncations", "samples")
    stats = {key: 0 for key in keys}
    stats["wins"] = [0] * len(KINDS)
    return stats


def count_clamps(stats, raw, clamped):
    stats["d_low_clamps"] += int(np.count_nonzero(raw[0] < clamped[0]))
    stats["d_high_clamps"] += int(np.count_nonzero(raw[0] > clamped[0]))
    stats["slope_clamps"] += int(np.count_nonzero((raw[1] != clamped[1]) | (raw[2] != clamped[2])))


def run_pass(ctx, first_state, second_state, stats=None, probe=None):
    height, width = ctx.height, ctx.width
    sign, match, dmax = ctx.sign, ctx.match, ctx.dmax
    win_d = np.zeros((height, width), dtype=np.int64)
    win_a = np.zeros((height, width), dtype=np.int64)
    win_b = np.zeros((height, width), dtype=np.int64)
    kind = np.zeros((height, width), dtype=np.int64)

    if stats is not None:
        rows = np.arange(height)[:, None] + SAMPLE_V
        stats["row_clamps"] += int(np.count_nonzero((rows < 0) | (rows >= height))) * width * len(KINDS)

    # Walk the anti-diagonals. A pixel depends only on the pixels above and to its left,
    # so every pixel of one diagonal can be costed at once.
    for diagonal in range(height + width - 1):
        r = np.arange(max(0, diagonal - width + 1), min(height - 1, diagonal) + 1)
        c = diagonal - r
        above = np.maximum(r - 1, 0)
        before = np.maximum(c - 1, 0)
        has_up = r > 0
        has_left = c > 0
        raw = []
        planes = []

        # Up candidate
        up_raw = (np.where(has_up, win_d[above, c] + 2 * sign * win_b[above, c], 0),
                  np.where(has_up, win_a[above, c], 0),
                  np.where(has_up, win_b[above, c], 0))
        raw.append(up_raw)
        planes.append(clamp_plane(*up_raw, dmax))

        # View candidate
        d_up = planes[0][0]
        view_col_raw = c - match * ((d_up + 128) >> 8)
        view_col = np.clip(view_col_raw, 0, width - 1)
        view_raw = unpack_plane(ctx.other_map[r, view_col])
        raw.append(view_raw)
        planes.append(clamp_plane(*view_raw, dmax))

        # Left candidate
        left_raw = (np.where(has_left, win_d[r, before] + 2 * sign * win_a[r, before], planes[0][0]),
                    np.where(has_left, win_a[r, before], planes[0][1]),
                    np.where(has_left, win_b[r, before], planes[0][2]))
        raw.append(left_raw)
        planes.append(clamp_plane(*left_raw, dmax))

        costs = [ctx.cost(r, c, *plane, stats) for plane in planes]
        best = np.argmin(np.stack(costs), axis=0)
        best_cost = np.min(np.stack(costs), axis=0)
        best_plane = [np.choose(best, [plane[field] for plane in planes]) for field in range(3)]

        # Perturbations of the running best
        for step, states in ((1, first_state), (2, second_state)):
            delta = perturb_deltas(states[r, c], step)
            pert_raw = tuple(best_plane[field] + delta[field] for field in range(3))
            raw.append(pert_raw)
            planes.append(clamp_plane(*pert_raw, dmax))
            costs.append(ctx.cost(r, c, *planes[-1], stats))
            better = costs[-1] < best_cost
            best = np.where(better, len(planes) - 1, best)
            best_cost = np.where(better, costs[-1], best_cost)
            best_plane = [np.where(better, planes[-1][field], best_plane[field]) for field in range(3)]

        win_d[r, c], win_a[r, c], win_b[r, c] = best_plane
        kind[r, c] = best

        if stats is not None:
            for index in range(len(KINDS)):
                count_clamps(stats, raw[index], planes[index])
                stats["wins"][index] += int(np.count_nonzero(best == index))
            stats["view_clamps"] += int(np.count_nonzero(view_col_raw != view_col))

        # Keep the probed pixel's candidates
        if probe is not None:
            hit = np.nonzero((r == probe["row"]) & (c == probe["col"]))[0]
            if hit.size:
                n = hit[0]
                probe["view_col"] = int(view_col[n])
                probe["raw"] = [tuple(int(x[n]) for x in plane) for plane in raw]
                probe["planes"] = [tuple(int(x[n]) for x in plane) for plane in planes]
                probe["costs"] = [int(x[n]) for x in costs]
                probe["winner"] = int(best[n])
                probe["states"] = (int(first_state[r[n], c[n]]), int(second_state[r[n], c[n]]))
                probe["context"] = ctx

    return pack_plane(win_d, win_a, win_b), kind


def run_frame(left, right, init_right, width, height, dmax, tau, weights, seed,
              stats=None, probe=None):
    if not size_supported(width, height):
        raise ValueError(f"unsupported size {width} x {height}")
    images = (np.asarray(left, dtype=np.int64).reshape(height, width),
              np.asarray(right, dtype=np.int64).reshape(height, width))
    maps = [None, np.asarray(init_right, dtype=np.int64).reshape(height, width)]
    weights = np.asarray(weights, dtype=np.int64)
    states = [lane_seed(seed, lane) for lane in range(LANES)]
    results = []

    for number in range(PASSES):
        view, reverse, sign, match = pass_setup(number)
        first_state, second_state = lane_states(states, height, width)
        flip = (lambda x: x[::-1, ::-1]) if reverse else (lambda x: x)

        ctx = PassContext(flip(images[view]), flip(images[1 - view]), flip(maps[1 - view]),
                          dmax, tau, weights, sign, match)
        pass_probe = probe if probe is not None and probe["pass"] == number else None
        packed, kind = run_pass(ctx, first_state, second_state, stats, pass_probe)

        maps[view] = np.ascontiguousarray(flip(packed))
        results.append(maps[view].astype(np.uint32))
        if stats is not None:
            stats.setdefault("kind", []).append(flip(kind))
    return results


def sample_terms(ctx, row, col, plane):
    d, a, b = plane
    height, width = ctx.height, ctx.width
    ap = ctx.sign * a
    bp = ctx.sign * b
    terms = []
    for sample in range(25):
        u = int(SAMPLE_U[sample])
        v = int(SAMPLE_V[sample])
        ds = d + 2 * ap * u + 2 * bp * v
        q = 256 * (col + u) - ctx.match * ds
        q4 = q >> 4
        pos = q4 >> 4
        frac = q4 & 15
        rs = min(max(row + v, 0), height - 1)
        p0 = int(ctx.O[rs, min(max(pos, 0), width - 1)])
        p1 = int(ctx.O[rs, min(max(pos + 1, 0), width - 1)])
        interp = 16 * p0 + frac * (p1 - p0)
        ref = int(ctx.F[rs, min(max(col + u, 0), width - 1)])
        centre = int(ctx.F[row, col])
        trunc = min(abs(interp - 16 * ref), ctx.tau)
        weight = int(ctx.weights[abs(ref - centre) >> 4])
        terms.append(dict(sample=sample, ds=ds, q=q, col=pos, frac=frac, row=rs,
                          p0=p0, p1=p1, interp=interp, ref=ref, trunc=trunc,
                          weight=weight, product=weight * trunc))
    return terms


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, generator):
    lines = [f"// written by {generator}"]
    lines += [f"{int(value):0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def decode_regs(regs):
    return dict(width=regs[0] & 0x7FF,
                height=(regs[0] >> 16) & 0x3FF,
                dmax=regs[1] & 0xFF,
                tau=(regs[1] >> 16) & 0x3FF,
                seed=regs[2],
                weights=[(regs[3 + e // 4] >> (8 * (e % 4))) & 0x1F for e in range(16)])


def load_case(name):
    folder = Path(name) if Path(name).is_dir() else CASE_ROOT / name
    case = decode_regs(read_hex(folder / "regs.hex"))
    case["left"] = read_hex(folder / "left.hex")
    case["right"] = read_hex(folder / "right.hex")
    case["init_right"] = read_hex(folder / "init_right.hex")
    case["folder"] = folder
    return case


def run_case(case, stats=None, probe=None):
    return run_frame(case["left"], case["right"], case["init_right"], case["width"],
                     case["height"], case["dmax"], case["tau"], case["weights"],
                     case["seed"], stats, probe)


def plane_text(plane):
    d, a, b = plane
    return f"{pack_plane(d, a, b):08x} (d {d} = {d / 256:.4f} px, a {a}, b {b})"


def trace(name, number, y, x):
    case = load_case(name)
    width, height = case["width"], case["height"]
    if not (0 <= number < PASSES and 0 <= y < height and 0 <= x < width):
        print(f"pass {number}, row {y}, column {x} lie outside the {width} x {height} case", file=sys.stderr)
        return 2
    view, reverse, sign, match = pass_setup(number)
    row = height - 1 - y if reverse else y
    col = width - 1 - x if reverse else x
    probe = {"pass": number, "row": row, "col": col}
    maps = run_case(case, probe=probe)
    ctx = probe["context"]

    # Print the pixel's setting
    print(f"case {name}, pass {number}: {('left', 'right')[view]} view, "
          f"{'reverse' if reverse else 'forward'}, s {sign:+d}, m {match:+d}")
    print(f"image x {x} y {y}, pass column {col} row {row}, lane {row % LANES}")
    print(f"LFSR after step 1 {probe['states'][0]:08x}, after step 2 {probe['states'][1]:08x}")
    print(f"view candidate read at pass column {probe['view_col']}")
    print()

    # Print the candidates
    print(f"{'candidate':<10} {'before clamp':<46} {'costed plane':<46} {'cost':>7}")
    for index, kind in enumerate(KINDS):
        raw = probe["raw"][index]
        raw_text = f"d {raw[0]}, a {raw[1]}, b {raw[2]}"
        print(f"{kind:<10} {raw_text:<46} {plane_text(probe['planes'][index]):<46} "
              f"{probe['costs'][index]:>7}")
    winner = probe["winner"]
    print(f"winner: {KINDS[winner]}, {plane_text(probe['planes'][winner])}")

    # Compare with the stored vectors
    expect_path = case["folder"] / f"expect_pass{number}.hex"
    model_word = int(maps[number][y, x])
    if expect_path.exists():
        expected = read_hex(expect_path)[y * width + x]
        verdict = "matches" if expected == model_word else "DIFFERS from"
        print(f"model {model_word:08x} {verdict} expect_pass{number}.hex {expected:08x}")

    # Print every sample of every candidate
    for index, kind in enumerate(KINDS):
        terms = sample_terms(ctx, row, col, probe["planes"][index])
        total = sum(term["product"] for term in terms)
        print()
        print(f"{kind}: samples (pass coordinates; col is the integer column of the sample position)")
        print(" s   ds       q      col  f  row  p0  p1  interp  ref  trunc  w  w*trunc")
        for term in terms:
            print(f"{term['sample']:2d} {term['ds']:6d} {term['q']:8d} {term['col']:6d} "
                  f"{term['frac']:2d} {term['row']:4d} {term['p0']:3d} {term['p1']:3d} "
                  f"{term['interp']:7d} {term['ref']:4d} {term['trunc']:6d} "
                  f"{term['weight']:2d} {term['product']:8d}")
        check = "" if total == probe["costs"][index] else f"  MISMATCH with vector cost {probe['costs'][index]}"
        print(f"sum {total}{check}")
        if total != probe["costs"][index]:
            return 1
    return 0


def check(names):
    failures = 0
    for name in names:
        case = load_case(name)
        print(f"{name}: {case['width']} x {case['height']}, running the model")
        maps = run_case(case)
        for number in range(PASSES):
            expected = np.array(read_hex(case["folder"] / f"expect_pass{number}.hex"), dtype=np.uint32)
            wrong = int(np.count_nonzero(expected != maps[number].ravel()))
            failures += wrong
            print(f"  pass {number}: {'PASS' if wrong == 0 else f'FAIL, {wrong} pixels differ'}")
    return 1 if failures else 0


def main(argv):
    if len(argv) == 6 and argv[1] == "trace":
        return trace(argv[2], int(argv[3]), int(argv[4]), int(argv[5]))
    if len(argv) >= 3 and argv[1] == "check":
        return check(argv[2:])
    print("usage: ste_model.py trace CASE PASS ROW COL\n"
          "       ste_model.py check CASE ...\n"
          "ROW and COL are image coordinates (y, x).", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
