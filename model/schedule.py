#!/usr/bin/env python3
# Fulmar-STE lane schedule simulation

import argparse
import sys

import numpy as np

SAMPLES_PER_WINDOW = 25
ORDER = ("up", "view", "left", "pert1", "pert2")
CHAIN = ("left", "pert1", "pert2")
PREFETCH = ("up", "view")
LOOP_LINKS = (("left", "pert1", 0), ("pert1", "pert2", 0), ("pert2", "left", 1))

# Pipeline cycles after a read issued in cycle 1
READ_TO_INTERP = 2
READ_TO_WEIGHT = 3
READ_TO_ACCUMULATE = 4
READ_TO_COMPARE = 5
READ_TO_NEXT_READ = 8

# The view plane is read from the plane row three cycles before the view candidate's
# first read, then clamped and addressed.
VIEW_PLANE_LEAD = 3

RING_WORDS = 32
RING_SLOTS = 16
PLANE_RING = 1024
LIVE_SPAN_LIMIT = 20


def span(first, last):
    return list(range(first, last + 1))


TABLES = {
    5: dict(period=36, left=span(0, 4), up=span(5, 9), pert1=span(12, 16), view=span(17, 21),
            pert2=span(24, 28), free=[10, 11, 22, 23] + span(29, 35)),
    4: dict(period=42, left=span(0, 6), up=span(7, 13), pert1=span(14, 20), view=span(21, 27),
            pert2=span(28, 34), free=span(35, 41)),
    3: dict(period=48, left=span(0, 8), up=span(9, 15) + span(25, 26), pert1=span(16, 24),
            view=span(27, 31) + span(41, 44), pert2=span(32, 40), free=span(45, 47)),
}


def reads_per_candidate(samples):
    return -(-SAMPLES_PER_WINDOW // samples)


def issue_samples(samples, issue):
    return list(range(issue * samples, min(SAMPLES_PER_WINDOW, issue * samples + samples)))


def read_row(samples, issue):
    return issue_samples(samples, issue)[-1] // 5


class Timeline:
    def __init__(self, samples, table, pixels):
        self.samples = samples
        self.period = table["period"]
        self.reads = {}
        self.by_cycle = {}
        for pixel in range(pixels):
            for kind in ORDER:
                home = pixel if kind in CHAIN else pixel - 1
                cycles = [home * self.period + slot for slot in table[kind]]
                self.reads[pixel, kind] = cycles
                for issue, cycle in enumerate(cycles):
                    self.by_cycle.setdefault(cycle, []).append((pixel, kind, issue))

    def first(self, pixel, kind):
        return self.reads[pixel, kind][0]

    def last(self, pixel, kind):
        return self.reads[pixel, kind][-1]

    def compare(self, pixel, kind):
        return self.last(pixel, kind) + READ_TO_COMPARE


def check_intervals(intervals, label, failures):
    intervals = sorted(intervals)
    for (start_a, end_a, name_a), (start_b, end_b, name_b) in zip(intervals, intervals[1:]):
        if start_b <= end_a:
            failures.append(f"{label}: {name_a} holds it until cycle {end_a}, "
                            f"{name_b} needs it from cycle {start_b}")


def check_table(samples, table):
    failures = []
    period = table["period"]
    reads = reads_per_candidate(samples)
    print(f"S={samples}: checking the slot table (P {period})")

    # Check period length and read counts
    if period != 3 * (reads + READ_TO_NEXT_READ - 1):
        failures.append(f"period {period} is not 3*(ceil(25/S)+7) = {3 * (reads + 7)}")
    used = {}
    for kind in ORDER:
        if len(table[kind]) != reads:
            failures.append(f"{kind} issues {len(table[kind])} reads, needs {reads}")
        for slot in table[kind]:
            if not 0 <= slot < period:
                failures.append(f"{kind} slot {slot} lies outside the period")
            if slot in used:
                failures.append(f"slot {slot} reads for both {used[slot]} and {kind}")
            used[slot] = kind
    free = sorted(set(range(period)) - set(used))
    if free != sorted(table["free"]):
        failures.append(f"free slots are {free}, the table lists {sorted(table['free'])}")

    # Lay out five pixels and check the middle ones
    timeline = Timeline(samples, table, 5)
    middle = (2, 3)

    # Check the dependent loop
    for pixel in middle:
        for before, after, step in LOOP_LINKS:
            gap = timeline.first(pixel + step, after) - timeline.last(pixel, before)
            if gap < READ_TO_NEXT_READ:
                failures.append(f"{after} reads {gap} cycles after {before}, before its result is ready")
            elif gap > READ_TO_NEXT_READ:
                failures.append(f"{before} to {after} takes {gap + 1} cycles, the loop allows 9")
        for kind in PREFETCH:
            gap = timeline.first(pixel, "pert1") - timeline.last(pixel, kind)
            if gap < READ_TO_NEXT_READ:
                failures.append(f"pert1 reads {gap} cycles after {kind}, before its cost is compared")
        lead = timeline.first(pixel, "view") - timeline.first(pixel, "up")
        if lead < VIEW_PLANE_LEAD:
            failures.append(f"view reads {lead} cycles after up, before its plane can be fetched")

    # Check that compares run in candidate order. The tie rule keeps the earlier
    # candidate only if it was compared first.
    for pixel in middle:
        compares = [timeline.compare(pixel, kind) for kind in ORDER]
        if compares != sorted(compares) or len(set(compares)) != len(compares):
            failures.append(f"compares of pixel {pixel} run out of candidate order: {compares}")

    # Count uses of shared units per cycle
    generator = {}
    addressing = {}
    compare = {}
    for (pixel, kind), cycles in timeline.reads.items():
        generator.setdefault(cycles[0] - 2, []).append(kind)
        compare.setdefault(cycles[-1] + READ_TO_COMPARE, []).append(kind)
        for cycle in cycles:
            addressing.setdefault(cycle - 1, []).append(kind)
    for unit, uses in (("candidate generator", generator), ("sample addressing", addressing),
                       ("compare-select", compare)):
        for cycle, kinds in sorted(uses.items()):
            if len(kinds) > 1:
                failures.append(f"{unit} used {len(kinds)} times in slot {cycle % period} ({', '.join(kinds)})")

    # Check sample packing and held words
    for (pixel, kind), cycles in timeline.reads.items():
        if pixel not in middle:
            continue
        for issue, cycle in enumerate(cycles):
            row = read_row(samples, issue)
            rows = {sample // 5 for sample in issue_samples(samples, issue)}
            if not rows <= {row, row - 1}:
                failures.append(f"{kind} read {issue} spans rows {sorted(rows)}")
            if row - 1 not in rows:
                continue
            previous = timeline.by_cycle.get(cycle - 1, [])
            if previous != [(pixel, kind, issue - 1)] or read_row(samples, issue - 1) != row - 1:
                held = " and ".join(f"{entry[1]} read {entry[2]}" for entry in previous) or "no read"
                failures.append(f"{kind} read {issue} (slot {cycle % period}) needs the held words "
                                f"of row {row - 1}, but the cycle before holds {held}")

    # Check accumulators, running bests and contexts
    accumulators = {"chain": [], "prefetch": []}
    bests = {"chain": [], "prefetch": []}
    contexts = []
    for pixel in range(1, 5):
        for kind in ORDER:
            bank = "chain" if kind in CHAIN else "prefetch"
            accumulators[bank].append((timeline.first(pixel, kind) + READ_TO_ACCUMULATE,
                                       timeline.last(pixel, kind) + READ_TO_ACCUMULATE,
                                       f"{kind} of pixel {pixel}"))
        bests["prefetch"].append((timeline.compare(pixel, "up"), timeline.compare(pixel, "left"),
                                  f"pixel {pixel}"))
        bests["chain"].append((timeline.compare(pixel, "left"), timeline.compare(pixel, "pert2"),
                               f"pixel {pixel}"))
        contexts.append((timeline.first(pixel, "up") + READ_TO_INTERP,
                         timeline.last(pixel, "pert2") + READ_TO_WEIGHT, pixel))
    for bank in ("chain", "prefetch"):
        check_intervals(accumulators[bank], f"{bank} accumulator", failures)
        check_intervals(bests[bank], f"{bank} running best", failures)
    for start, end, pixel in contexts:
        if end >= (pixel + 1) * period:
            failures.append(f"context of pixel {pixel} is used until slot {end - pixel * period}, "
                            f"after its period ends")
    for cycle in range(2 * period, 4 * period):
        live = [pixel for start, end, pixel in contexts if start <= cycle <= end]
        if len(live) > 2:
            failures.append(f"contexts of pixels {live} live at once in slot {cycle % period}")
            break

    # Check the lane stagger
    stagger = period // 4
    winner_slots = {(k * stagger + timeline.compare(2, "pert2")) % period for k in range(4)}
    if len(winner_slots) != 4:
        failures.append("staggered lanes deliver winners in the same cycle")

    failures = list(dict.fromkeys(failures))
    for failure in failures:
        print(f"  FAIL {failure}")
    if not failures:
        print(f"  PASS table: {reads} cycles per candidate, {period} per pixel, "
              f"{len(free)} free slots per pixel")
    return failures


class LaneRun:
    def __init__(self, samples, table, width, height, lane, rows, match, ring_window, plane_window):
        self.samples = samples
        self.table = table
        self.period = table["period"]
        self.width = width
        self.height = height
        self.lane = lane
        self.rows = rows
        self.words = width // 16
        self.reach_ahead = 12 if match == 1 else 267
        self.reach_behind = 266 if match == 1 else 11
        self.ring_window = ring_window
        self.plane_window = plane_window

        # Map each slot to the candidate and issue that reads in it
        self.slot_reads = {}
        for kind in ORDER:
            for issue, slot in enumerate(table[kind]):
                self.slot_reads[slot] = (kind, issue)
        self.plane_slot = table["view"][0] - VIEW_PLANE_LEAD

        self.tag_row = np.full((RING_SLOTS, RING_WORDS), -1, dtype=np.int64)
        self.tag_word = np.full((RING_SLOTS, RING_WORDS), -1, dtype=np.int64)
        self.plane_tag = np.full(PLANE_RING // 2, -1, dtype=np.int64)
        self.failures = []

    def pixel(self, index):
        index = min(max(index, 0), self.rows * self.width - 1)
        return index // self.width, index % self.width

    def pass_row(self, lane_row):
        return 4 * lane_row + self.lane

    def window_row(self, lane_row, j):
        return min(max(self.pass_row(lane_row) + 2 * j - 4, 0), self.height - 1)

    def word_range(self, index):
        lane_row, col = self.pixel(index)
        low = lane_row * self.words + max(0, col - self.reach_behind) // 16
        high = lane_row * self.words + min(self.width - 1, col + self.reach_ahead) // 16
        return low, high

    def plane_range(self, index):
        lane_row, col = self.pixel(index)
        return (lane_row * self.width + max(0, col - 256),
                lane_row * self.width + min(self.width - 1, col + 256))

    def check_read(self, index, j, cycle, kind):
        lane_row, col = self.pixel(index)
        row = self.window_row(lane_row, j)
        low, high = self.word_range(index)
        words = np.arange(low, high + 1)
        slot = row % RING_SLOTS
        where = words % RING_WORDS
        bad = (self.tag_word[slot, where] != words) | (self.tag_row[slot, where] != row)
        if bad.any() and len(self.failures) < 20:
            word = int(words[np.argmax(bad)])
            self.failures.append(f"cycle {cycle}: {kind} of row {lane_row} column {col} reads word {word} "
                                 f"of image row {row}, which the ring no longer holds")

    def check_plane_read(self, index, cycle):
        low, high = self.plane_range(index)
        plane_words = np.arange(low >> 1, (high >> 1) + 1)
        bad = self.plane_tag[plane_words % (PLANE_RING // 2)] != plane_words
        if bad.any() and len(self.failures) < 20:
            lane_row, col = self.pixel(index)
            self.failures.append(f"cycle {cycle}: view of row {lane_row} column {col} reads plane word "
                                 f"{int(plane_words[np.argmax(bad)])}, which the plane ring does not hold")

    def run(self):
        period = self.period
        pixels = self.rows * self.width
        fill_beats = pixels // self.width * self.words * 5
        plane_beats = pixels // 2
        fill_count = 0
        plane_count = 0
        window_pixel = 0
        window_beats = 0
        loaded = {}
        finished = -1
        next_period = 0
        grid = self.lane * (period // 4)
        start = None
        first_run = None
        stalls = []
        skipped_at_start = 0
        winners = []
        ring_live = 0
        span_live = 0
        plane_live = 0
        cycle = 0

        while next_period <= pixels or start is not None:
            # Decide at slot 0 whether the period runs
            if start is None and cycle == grid:
                prefetch = next_period
                ready = True
                reason = ""
                if prefetch < pixels:
                    if loaded.get(prefetch, cycle) >= cycle:
                        ready, reason = False, "reference window"
                    elif 2 * plane_count - 1 < self.plane_range(prefetch)[1]:
                        ready, reason = False, "plane row"
                    elif fill_count < (self.word_range(prefetch)[1] + 1) * 5:
                        ready, reason = False, "other-image ring"
                if ready:
                    start = cycle
                    if first_run is None:
                        first_run = cycle
                else:
                    if first_run is None:
                        skipped_at_start += 1
                    else:
                        stalls.append((next_period, reason))
                grid += period

            slot = cycle - start if start is not None else None
            chain = next_period - 1
            prefetch = next_period

            # Issue this slot's read
            read = False
            if slot is not None and slot in self.slot_reads:
                kind, issue = self.slot_reads[slot]
                index = chain if kind in CHAIN else prefetch
                if 0 <= index < pixels:
                    read = True
                    self.check_read(index, read_row(self.samples, issue), cycle, kind)
            plane_read = slot == self.plane_slot and prefetch < pixels
            if plane_read:
                self.check_plane_read(prefetch, cycle)

            # Write one fill beat in a free slot
            low_word = self.word_range(max(chain, 0))[0]
            if not read and fill_count < fill_beats:
                word = fill_count // 5
                if word <= low_word + self.ring_window - 1:
                    lane_row = word // self.words
                    row = self.window_row(lane_row, fill_count % 5)
                    self.tag_word[row % RING_SLOTS, word % RING_WORDS] = word
                    self.tag_row[row % RING_SLOTS, word % RING_WORDS] = row
                    fill_count += 1
            if fill_count:
                ring_live = max(ring_live, (fill_count - 1) // 5 - low_word + 1)

            # Write one plane-row beat while the plane SRAMs are idle
            low_plane = self.plane_range(min(prefetch, pixels - 1))[0]
            if not plane_read and plane_count < plane_beats:
                if 2 * plane_count + 1 <= low_plane + self.plane_window - 1:
                    self.plane_tag[plane_count % (PLANE_RING // 2)] = plane_count
                    plane_count += 1
            if plane_count:
                plane_live = max(plane_live, 2 * plane_count - low_plane)

            # Shift the reference window and load a context when one is free
            if window_pixel < pixels:
                needed = 9 if window_pixel % self.width == 0 else 1
                if window_beats < needed:
                    window_beats += 1
                elif window_pixel <= 1 or finished >= window_pixel - 1 or \
                        (slot == period - 1 and next_period >= window_pixel - 1):
                    loaded[window_pixel] = cycle
                    window_pixel += 1
                    window_beats = 0

            # Close the period
            if slot is not None:
                if chain >= 0 and slot == self.table["pert2"][-1]:
                    winners.append(cycle + READ_TO_COMPARE)
                if slot == 0 and prefetch < pixels and chain >= 0:
                    span_live = max(span_live, self.word_range(prefetch)[1] - self.word_range(chain)[0] + 1)
                if slot == period - 1:
                    finished = next_period
                    next_period += 1
                    start = None
            cycle += 1

        gaps = np.diff(winners)
        return dict(cycles=cycle, first_run=first_run, skipped_at_start=skipped_at_start,
                    stalls=stalls, largest_gap=int(gaps.max()), ring_live=ring_live,
                    span_live=span_live, plane_live=plane_live, failures=self.failures)


def check_rows(samples, table, width, rows, ring_window=RING_WORDS, plane_window=PLANE_RING, quiet=False):
    failures = []
    period = table["period"]
    for match in (1, -1):
        run = LaneRun(samples, table, width, 768, 1, rows, match, ring_window, plane_window)
        result = run.run()
        label = f"S={samples} W={width} m={match:+d}"
        row_starts = [index for index, _ in result["stalls"] if index % width in (0, 1)]
        if not quiet:
            print(f"  {label}: {rows} lane rows in {result['cycles']} cycles, first period at cycle "
                  f"{result['first_run']} after {result['skipped_at_start']} skipped at the pass start")
            print(f"  {label}: {len(result['stalls'])} stalls ({len(row_starts)} at row starts), "
                  f"largest gap between winners {result['largest_gap']} cycles")
            print(f"  {label}: ring words held at most {result['ring_live']} of {RING_WORDS}, "
                  f"needed at most {result['span_live']}, plane ring holds at most "
                  f"{result['plane_live']} of {PLANE_RING} planes")
        failures += [f"{label}: {text}" for text in result["failures"][:3]]
        if len(result["failures"]) > 3:
            failures.append(f"{label}: further ring read failures not listed")
        if result["stalls"]:
            index, reason = result["stalls"][0]
            failures.append(f"{label}: {len(result['stalls'])} stalls, first before pixel {index} "
                            f"waiting for the {reason}")
        if result["largest_gap"] != period:
            failures.append(f"{label}: winners {result['largest_gap']} cycles apart, expected {period}")
        if result["ring_live"] > RING_WORDS:
            failures.append(f"{label}: {result['ring_live']} ring words live")
        if result["span_live"] > LIVE_SPAN_LIMIT:
            failures.append(f"{label}: {result['span_live']} words needed at once, more than {LIVE_SPAN_LIMIT}")
        if result["plane_live"] > PLANE_RING:
            failures.append(f"{label}: {result['plane_live']} planes live")
    for failure in failures:
        print(f"  FAIL {failure}")
    if not failures and not quiet:
        print(f"  PASS rows at width {width}")
    return failures


def self_test(width, rows):
    print("self-test: each broken schedule must fail")
    broken = []

    def variant(samples, label, **changes):
        table = dict(TABLES[samples])
        table.update(changes)
        broken.append((samples, label, table))

    variant(4, "pert1 at slot 13", pert1=span(13, 19))
    variant(3, "up split after read 5", up=span(9, 14) + span(25, 27), view=span(28, 31) + span(41, 45))
    variant(5, "view before up", up=span(17, 21), view=span(5, 9))
    variant(5, "pert2 one cycle early", pert2=span(23, 27))

    missed = 0
    for samples, label, table in broken:
        print(f"self-test: S={samples} with {label}")
        if not check_table(samples, table):
            print(f"  FAIL the broken table passed")
            missed += 1

    print(f"self-test: S=5 ring written 40 words ahead")
    if not check_rows(5, TABLES[5], width, rows, ring_window=40, quiet=True):
        print("  FAIL the overrun ring passed")
        missed += 1
    print(f"self-test: S=5 plane ring written 1100 planes ahead")
    if not check_rows(5, TABLES[5], width, rows, plane_window=1100, quiet=True):
        print("  FAIL the overrun plane ring passed")
        missed += 1

    print("self-test PASS" if missed == 0 else f"self-test FAIL: {missed} broken cases passed")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Simulate one lane's pixel schedule.")
    parser.add_argument("--samples", type=int, nargs="*", default=[5, 4, 3])
    parser.add_argument("--width", type=int, default=608)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test(args.width, args.rows) else 0

    failures = 0
    summary = []
    for samples in args.samples:
        table = TABLES[samples]
        failures += len(check_table(samples, table))
        print(f"S={samples}: running {args.rows} lane rows at width {args.width}")
        failures += len(check_rows(samples, table, args.width, args.rows))
        free = table["period"] - len(ORDER) * reads_per_candidate(samples)
        summary.append((samples, reads_per_candidate(samples), table["period"], free, table["period"] - 1))

    print()
    print(" S  cycles/candidate  cycles/pixel  free slots/pixel  plane-row free slots/pixel")
    for samples, candidate, pixel, free, plane_free in summary:
        print(f" {samples}  {candidate:16d}  {pixel:12d}  {free:16d}  {plane_free:26d}")
    print("schedule PASS" if failures == 0 else f"schedule FAIL: {failures} violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
