#!/usr/bin/env python3
"""Class buffer unit test: stripe counts, deadlines, backpressure and resynchronization"""

import argparse
import bisect
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "knr_class_buffer"
SOURCES = ["rtl/knr_class_buffer.sv", "tests/unit/knr_class_buffer/tb_knr_class_buffer.sv"]
SEEDS = [1, 2, 3]
BUFFER_ROWS = 4
NEVER = 1 << 40

# cycles after each frame's first pixel at which its classes are offered
LAGS = [-40, -1, 0, 1, 2, 3, 5, 8, 16, 40, 120, 300, 500, 800, 801, 1000, 4100, 11300]

# marked class seen at these offsets from the next stripe_start, alone or behind a discarded class
STRIPE_END_CASES = [(-4, False), (-3, False), (-2, False), (-1, False), (0, False), (3, False),
                    (-2, True), (-1, True)]


class Stripe:
    def __init__(self, width, height, period, frame_start):
        self.width = width
        self.height = height
        self.period = period
        self.frame_start = frame_start
        self.default_class = 0
        self.start = 0

    @property
    def row_classes(self):
        return self.width // 16

    @property
    def block_rows(self):
        return (self.height + 15) // 16

    @property
    def classes(self):
        return self.row_classes * self.block_rows

    @property
    def begin(self):
        """The cycle in which the unit sees stripe_start; the bench drives it one cycle after start."""
        return self.start + 1

    @property
    def first_pixel(self):
        """The edge at which the top samples the first pixel, two cycles ahead of stripe_start."""
        return self.begin - 2

    def slot_cycle(self, slot):
        return self.begin + slot * self.period

    def deadline(self, row):
        return self.slot_cycle(16 * row + 4)

    def release(self, row):
        return self.slot_cycle(16 * row + 28)


class Scenario:
    """Stripes, resets and the class stream of the segmentation engine, in time order."""

    def __init__(self, generator):
        self.generator = generator
        self.stripes = []
        self.resets = []
        self.classes = []
        self.cycle = 400

    def stripe(self, width, height, period, frame_start):
        stripe = Stripe(width, height, period, frame_start)
        stripe.start = self.cycle
        stripe.default_class = self.generator.randint(0, 15)
        self.cycle += (stripe.height + 26) * stripe.period + self.generator.randint(0, 40)
        self.stripes.append(stripe)
        return stripe

    def send(self, stripe, timing, first_user=False, rows=None):
        """Adds a stripe's classes; timing(row, col) gives the cycle from which each is offered."""
        for row in range(stripe.block_rows) if rows is None else rows:
            for col in range(stripe.row_classes):
                user = 1 if (first_user and row == 0 and col == 0) else 0
                self.classes.append((timing(row, col), self.generator.randint(0, 15), user))

    def offer(self, cycle, count, user=0):
        for number in range(count):
            self.classes.append((cycle, self.generator.randint(0, 15), user if number == 0 else 0))

    def reset(self, cycle, length):
        self.resets.append((cycle, length))


def build_scenario(generator):
    scenario = Scenario(generator)
    send = scenario.send
    names = [("A1", 256, 64, 48, 1), ("A2", 512, 136, 64, 0), ("A3", 128, 200, 48, 0),
             ("B1", 64, 16, 48, 1), ("B2", 128, 72, 40, 0),
             ("C1", 256, 96, 48, 1), ("C2", 64, 32, 48, 0),
             ("D1", 192, 48, 48, 1),
             ("E1", 64, 32, 48, 1),
             ("F1", 256, 64, 48, 1)]
    stripes = {name: scenario.stripe(width, height, period, first)
               for name, width, height, period, first in names}

    # leftovers of an earlier frame, discarded while hunting
    scenario.offer(0, 5)

    # frame A: all offered early; rows just in time with two late rows and a deadline edge on each side
    a1, a2, a3 = stripes["A1"], stripes["A2"], stripes["A3"]
    send(a1, lambda row, col: 20, first_user=True)
    send(a2, lambda row, col: a2.start)

    def a3_timing(row, col):
        last = col == a3.row_classes - 1
        if row in (3, 7):
            return a3.deadline(row) + 5
        if row == 5 and last:
            return a3.deadline(row) - 2
        if row == 9 and last:
            return a3.deadline(row) - 1
        return max(a3.start, a3.slot_cycle(16 * row - 8))
    send(a3, a3_timing)

    # frame B: a one-row stripe, then a slow sender with the first row late
    b1, b2 = stripes["B1"], stripes["B2"]
    send(b1, lambda row, col: b1.start, first_user=True)
    send(b2, lambda row, col: b2.deadline(0) + 3 + 5 * (row * b2.row_classes + col) if row == 0
         else b2.start + 5 * (row * b2.row_classes + col))

    # frame C: a reset in the middle of the first stripe; the rest is hunted away
    c1, c2 = stripes["C1"], stripes["C2"]
    send(c1, lambda row, col: c1.start + 40 * row, first_user=True)
    scenario.reset(c1.start + 20 * c1.period + 7, 6)
    send(c2, lambda row, col: c2.start)

    # frame D: its first class waits from before the frame start
    d1 = stripes["D1"]
    send(d1, lambda row, col: c2.start + 200, first_user=True)

    # Frame E starts after a reset and its only stripe runs when the first class of frame F comes,
    # so E takes F's first 8 classes and F's last row is late. The 8 classes that F is still owed
    # come after frame G starts and must be discarded there.
    e1, f1 = stripes["E1"], stripes["F1"]
    scenario.reset(e1.start - 300, 5)
    send(f1, lambda row, col: e1.start + 100, first_user=True)

    # frame G: row 1 of stripe 0 comes 30 cycles into stripe 1
    g0 = scenario.stripe(64, 32, 200, 1)
    g1, g2, g3 = (scenario.stripe(64, 32, 200, 0) for _ in range(3))
    scenario.offer(g0.first_pixel + 10, e1.classes)
    send(g0, lambda row, col: g0.first_pixel + 10, first_user=True, rows=[0])
    send(g0, lambda row, col: g1.first_pixel + 30, rows=[1])
    for stripe in (g1, g2, g3):
        send(stripe, lambda row, col, stripe=stripe: stripe.first_pixel)

    # frame H: row 1 of stripe 0 comes 30 cycles into stripe 2, so stripe 1 gets nothing
    h0 = scenario.stripe(64, 32, 200, 1)
    h1, h2, h3 = (scenario.stripe(64, 32, 200, 0) for _ in range(3))
    send(h0, lambda row, col: h0.first_pixel, first_user=True, rows=[0])
    send(h0, lambda row, col: h2.first_pixel + 30, rows=[1])
    for stripe in (h1, h2, h3):
        send(stripe, lambda row, col, stripe=stripe: stripe.first_pixel)

    # reset in mid-frame, the rest of that frame offered after it, then three frames at each lag
    for lag in LAGS:
        width = generator.choice((64, 128))
        old0 = scenario.stripe(width, 32, 48, 1)
        old1 = scenario.stripe(width, 32, 48, 0)
        send(old0, lambda row, col: old0.first_pixel, first_user=True, rows=[0])
        reset_cycle = old0.slot_cycle(generator.randint(6, 16))
        reset_length = generator.randint(2, 6)
        scenario.reset(reset_cycle, reset_length)
        rest = reset_cycle + reset_length + generator.randint(0, 20)
        send(old0, lambda row, col: rest, rows=[1])
        send(old1, lambda row, col: rest)
        for _ in range(3):
            frame = scenario.stripe(generator.choice((64, 128)), 32, 200, 1)
            send(frame, lambda row, col, frame=frame: frame.first_pixel + lag, first_user=True)

    # reset in a one-stripe frame with the next frame's classes offered at once; the marked class waits
    k0 = scenario.stripe(64, 32, 48, 1)
    k1 = scenario.stripe(64, 32, 48, 1)
    send(k0, lambda row, col: k0.first_pixel, first_user=True)
    reset_cycle = k0.slot_cycle(generator.randint(6, 16))
    scenario.reset(reset_cycle, generator.randint(2, 6))
    send(k1, lambda row, col: reset_cycle + 10, first_user=True)

    # Marked class near the end of the first stripe of frame P. One seen after P's second stripe
    # starts locks there, with P's first stripe's classes owed and discarded.
    for offset, behind in STRIPE_END_CASES:
        p0 = scenario.stripe(64, 32, 48, 1)
        p1 = scenario.stripe(64, 32, 48, 0)
        q1 = scenario.stripe(64, 32, 48, 1)
        r1 = scenario.stripe(64, 32, 48, 1)
        scenario.reset(p0.start - 300, generator.randint(2, 6))
        seen = p1.begin + offset
        if behind:
            scenario.offer(seen - 3, 1)
            send(p0, lambda row, col: seen - 3, first_user=True)
        else:
            send(p0, lambda row, col: seen, first_user=True)
        send(p1, lambda row, col: seen)
        if seen <= p1.first_pixel:
            send(q1, lambda row, col: q1.first_pixel, first_user=True)
            send(r1, lambda row, col: r1.first_pixel, first_user=True)

    # A first frame whose classes come more than a stripe late after a reset: in frames of two
    # stripes from inside the second stripe, and in frames of one stripe from inside the next
    # frame. Its ended stripes' classes are discarded and every later frame gets its own.
    for two_stripes in (True, False):
        for lag in (5, 30, 300):
            old0 = scenario.stripe(64, 32, 200, 1)
            send(old0, lambda row, col: old0.first_pixel, first_user=True)
            reset_cycle = old0.slot_cycle(generator.randint(2, 12))
            reset_length = generator.randint(4, 9)
            scenario.reset(reset_cycle, reset_length)
            if two_stripes:
                # the classes of the old frame's second stripe, which never runs
                scenario.offer(reset_cycle + reset_length + 1, old0.classes)
            frames = []
            for _ in range(3):
                frames.append([scenario.stripe(64, 32, 200, 1)])
                if two_stripes:
                    frames[-1].append(scenario.stripe(64, 32, 200, 0))
            late_from = frames[0][1].first_pixel if two_stripes else frames[1][0].first_pixel
            for number, stripe in enumerate(frames[0]):
                send(stripe, lambda row, col: late_from + lag, first_user=number == 0)
            for frame in frames[1:]:
                for number, stripe in enumerate(frame):
                    send(stripe, lambda row, col, stripe=stripe: stripe.first_pixel, first_user=number == 0)

    return scenario.stripes, scenario.resets, scenario.classes


def write_stimulus(folder, stripes, resets, classes):
    with open(folder / "stripes.txt", "w") as handle:
        for stripe in stripes:
            handle.write(f"{stripe.start} {stripe.period} {stripe.width} {stripe.height} {stripe.frame_start} "
                         f"{stripe.default_class}\n")
    with open(folder / "resets.txt", "w") as handle:
        for cycle, length in resets:
            handle.write(f"{cycle} {length}\n")
    with open(folder / "classes.txt", "w") as handle:
        for earliest, data, user in classes:
            handle.write(f"{earliest} {data} {user}\n")


def parse_trace(path):
    trace = {key: [] for key in "TLPFEXRS"}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in trace:
            raise ValueError(f"unparsed trace line: {line}")
        trace[fields[0]].append([int(value) for value in fields[1:]])
    return trace


def reset_intervals(resets_seen):
    """First and last cycle of each reset."""
    intervals = []
    for (cycle,) in resets_seen:
        if intervals and cycle == intervals[-1][1] + 1:
            intervals[-1][1] = cycle
        else:
            intervals.append([cycle, cycle])
    return intervals


def find_locks(errors, transfers, taken_at, intervals, stripes, classes):
    """Pairs the first marked class after each reset with its frame; returns the locked periods."""
    periods = []
    for number, (first, last) in enumerate(intervals):
        stop = intervals[number + 1][0] if number + 1 < len(intervals) else NEVER
        pending = sum(1 for transfer in transfers if transfer[0] <= last)
        marked = next((index for index in range(pending, len(classes)) if classes[index][2]), None)
        if marked is None:
            continue

        # classes ahead of the marked one are taken and discarded
        hunted = [taken_at.get(index) for index in range(pending, marked)]
        if any(cycle is None or not last < cycle < stop for cycle in hunted):
            errors.append(f"classes {pending} to {marked - 1} not all discarded after the reset at {first}")
            continue
        seen = max(classes[marked][0], taken_at.get(marked - 1, -1) + 1, last + 1)

        # The marked class belongs to the first frame that starts after the reset. Seen once that
        # frame has started, it locks at once, with the classes of the frame's ended stripes owed;
        # seen earlier, it waits for the frame's start.
        owner = next((n for n, stripe in enumerate(stripes) if stripe.frame_start and stripe.begin > last), None)
        paired = owner is not None and stripes[owner].begin <= seen + 1
        if paired:
            lock = seen + 1
        else:
            lock = stripes[owner].begin if owner is not None else NEVER
        taken = taken_at.get(marked)
        if lock >= stop:
            if taken is not None and taken < stop:
                errors.append(f"class {marked} with region_user taken at {taken} with no frame to pair with "
                              f"before the reset at {stop}")
            continue
        if taken is None or taken >= stop:
            errors.append(f"class {marked} with region_user never taken after the lock at {lock}")
        elif taken <= lock:
            errors.append(f"class {marked} with region_user taken at cycle {taken}, before the lock at {lock}")
        elif paired and taken > seen + 4:
            errors.append(f"class {marked} with region_user seen at {seen} paired with stripe {owner}, "
                          f"taken at {taken}, more than four cycles later")
        elif not paired and taken != stripes[owner].first_pixel + 4:
            errors.append(f"class {marked} with region_user waiting from {seen} taken at {taken}, expected "
                          f"{stripes[owner].first_pixel + 4}, four cycles after the first pixel of stripe "
                          f"{owner}")
        running = max(n for n, stripe in enumerate(stripes) if stripe.begin <= lock) if paired else owner
        periods.append((lock, stop, owner, marked, paired, running - owner))
    return periods


def check_sync(errors, changes, intervals, periods):
    """class_sync rises in the cycle after each reset starts and falls in the cycle after each lock."""
    steps = sorted([(first + 1, 1) for first, _ in intervals[1:]] + [(lock + 1, 0) for lock, *_ in periods])
    level = 1
    expected = []
    for cycle, value in steps:
        if value != level:
            expected.append([cycle, value])
            level = value
    seen = [change for change in changes if change[0] > intervals[0][0] + 1]
    for change in seen:
        if change not in expected:
            errors.append(f"class_sync changed to {change[1]} at {change[0]}")
    for change in expected:
        if change not in seen:
            errors.append(f"class_sync did not change to {change[1]} at {change[0]}")


def check(trace, stripes, classes):
    """Applies the specification's rules to the trace; returns a list of errors and a summary."""
    errors = []
    transfers = trace["T"]
    taken_at = {index: cycle for cycle, index, _, _ in transfers}
    intervals = reset_intervals(trace["X"])
    if not intervals:
        return ["no reset in the trace"], ""

    # stripe timing as planned
    begins = [cycle for cycle, _, slot in trace["P"] if slot == 0]
    if begins != [stripe.begin for stripe in stripes]:
        errors.append("stripe starts in the trace differ from the scenario")
    if [cycle for (cycle,) in trace["F"]] != [stripe.begin for stripe in stripes if stripe.frame_start]:
        errors.append("frame starts in the trace differ from the scenario")

    periods = find_locks(errors, transfers, taken_at, intervals, stripes, classes)
    check_sync(errors, trace["S"], intervals, periods)

    def period_of(cycle):
        return next((period for period in periods if period[0] < cycle < period[1]), None)

    # count the classes taken while locked into stripes, rows and columns
    by_position = {}
    finished = {}
    owed = 0
    owed_two = 0
    stalls = 0
    for lock, stop, owner, marked, *_ in periods:
        run = [transfer for transfer in transfers if transfer[0] >= lock and transfer[0] + 1 < stop]
        if run and run[0][1] != marked:
            errors.append(f"class {run[0][1]} taken at {run[0][0]} ahead of the marked class {marked}")
        number = owner
        base = 0
        for position, (cycle, index, data, _) in enumerate(run):
            while number < len(stripes) and position >= base + stripes[number].classes:
                base += stripes[number].classes
                number += 1
            if number >= len(stripes) or stripes[number].begin >= stop:
                errors.append(f"class {index} taken at {cycle}, beyond the classes of the stripes up to {stop}")
                break
            stripe = stripes[number]
            following = stripes[number + 1].begin if number + 1 < len(stripes) else NEVER
            row, col = divmod(position - base, stripe.row_classes)
            if cycle + 1 <= stripe.begin:
                errors.append(f"stripe {number} row {row} col {col}: taken at {cycle}, before the stripe started")
                continue

            # owed classes of an earlier stripe go before the new stripe's own
            own = cycle + 1 < following
            allowed = max(classes[index][0], taken_at.get(index - 1, -1) + 1, lock + 1)
            if own:
                allowed = max(allowed, stripe.begin + 2)
                if row >= BUFFER_ROWS:
                    if cycle <= stripe.release(row - BUFFER_ROWS):
                        errors.append(f"stripe {number} row {row}: class taken at {cycle}, buffer row freed at "
                                      f"{stripe.release(row - BUFFER_ROWS)}")
                    allowed = max(allowed, stripe.release(row - BUFFER_ROWS) + 2)
                by_position[(number, row, col)] = data
                if col == stripe.row_classes - 1:
                    finished[(number, row)] = cycle
            else:
                owed += 1
                if number + 2 < len(stripes) and cycle + 1 >= stripes[number + 2].begin:
                    owed_two += 1

            # no class waits while the buffer has room
            if cycle > allowed + 2:
                stalls += 1
                if stalls <= 5:
                    errors.append(f"stripe {number} row {row} col {col}: allowed from {allowed}, taken at {cycle}")

    # late rows and their events; rows whose deadline passed before the lock raise none
    late = set()
    expected_events = set()
    quiet = 0
    for lock, stop, owner, *_ in periods:
        for number in range(owner, len(stripes)):
            stripe = stripes[number]
            if stripe.begin >= stop:
                break
            for row in range(stripe.block_rows):
                deadline = stripe.deadline(row)
                if deadline >= stop:
                    continue
                if deadline <= lock:
                    late.add((number, row))
                    quiet += 1
                    continue
                done = finished.get((number, row))
                if done is None or done > deadline - 2:
                    late.add((number, row))
                    expected_events.add(deadline + 1)
    events = {cycle for (cycle,) in trace["E"]}
    for cycle in sorted(expected_events - events):
        errors.append(f"missing CLASS_UNDERRUN event at cycle {cycle}")
    for cycle in sorted(events - expected_events):
        errors.append(f"unexpected CLASS_UNDERRUN event at cycle {cycle}")

    # look-ups
    looked = 0
    stored = 0
    mismatches = 0
    starts = [stripe.begin for stripe in stripes]
    for cycle, lane, row, col, answer in trace["L"]:
        number = bisect.bisect_right(starts, cycle) - 1
        if number < 0:
            continue
        stripe = stripes[number]
        expected = stripe.default_class
        if period_of(cycle) and row < stripe.block_rows and (number, row) not in late:
            if (number, row, col) not in by_position:
                errors.append(f"look-up of stripe {number} row {row} col {col} at {cycle}: never received")
                continue
            expected = by_position[(number, row, col)]
            stored += 1
        looked += 1
        if answer != expected:
            mismatches += 1
            if mismatches <= 5:
                errors.append(f"lane {lane + 1} look-up at {cycle}, stripe {number} row {row} col {col}: "
                              f"{answer}, expected {expected}")
    if mismatches:
        errors.append(f"{mismatches} look-up mismatches")

    # the run must reach every case it is meant to check
    paired = sum(1 for period in periods if period[4])
    behind = sum(1 for period in periods if period[5] > 0)
    frames_behind = sum(1 for period in periods
                        if any(stripe.frame_start for stripe in stripes[period[2] + 1:period[2] + 1 + period[5]]))
    reached = {"lock on a running stripe": paired, "lock at a frame start": len(periods) - paired,
               "lock after the first frame's first stripe ended": behind,
               "lock after a later frame started": frames_behind,
               "late row": len(expected_events), "row past its deadline at the lock": quiet,
               "stored class": stored, "owed class": owed, "class owed over two stripe starts": owed_two}
    for case, count in reached.items():
        if not count:
            errors.append(f"the run reached no {case}")
    summary = (f"{len(transfers)} classes taken, {owed} owed and discarded, {len(late)} late rows, "
               f"{len(events)} underrun events, {looked} look-ups ({stored} of stored classes), "
               f"{len(periods)} locks ({paired} on a running stripe, {behind} after stripes ended)")
    return errors, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=None, help="folder to take knr_class_buffer.sv from instead of rtl/")
    parser.add_argument("--out", default=str(BUILD), help="build and run folder")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    # build
    sources = [ROOT / name for name in SOURCES]
    if args.rtl:
        sources[0] = pathlib.Path(args.rtl).resolve() / "knr_class_buffer.sv"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "3", "--top-module", "tb_knr_class_buffer", "-Mdir", str(out / "obj"),
               "-o", "tb_knr_class_buffer"] + [str(source) for source in sources]
    print(f"building tb_knr_class_buffer from {sources[0]}", flush=True)
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print(f"FAIL: build, see {out / 'build.log'}")
        return 1

    # run the seeds side by side, one folder each
    runs = {}
    for seed in SEEDS:
        folder = out / f"seed_{seed}"
        folder.mkdir(exist_ok=True)
        stripes, resets, classes = build_scenario(random.Random(seed))
        write_stimulus(folder, stripes, resets, classes)
        (folder / "trace.txt").unlink(missing_ok=True)
        process = subprocess.Popen([str(out / "obj" / "tb_knr_class_buffer"), f"+dir={folder}", f"+seed={seed}"],
                                   cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        runs[seed] = (folder, stripes, classes, process)
        print(f"started seed {seed}: {len(stripes)} stripes, {len(resets)} resets, {len(classes)} classes",
              flush=True)

    # check each trace
    failures = 0
    for seed, (folder, stripes, classes, process) in runs.items():
        try:
            output, _ = process.communicate(timeout=120)
            code = process.returncode
        except subprocess.TimeoutExpired:
            process.kill()
            output = process.communicate()[0] + "time-out\n"
            code = -1
        (folder / "run.log").write_text(output)
        errors = []
        if code != 0:
            errors.append(f"simulator exit code {code}")
        if not any(line.endswith("tb_knr_class_buffer: DONE") for line in output.splitlines()):
            errors.append("bench did not finish")
        summary = ""
        if (folder / "trace.txt").exists():
            try:
                found, summary = check(parse_trace(folder / "trace.txt"), stripes, classes)
                errors += found
            except ValueError as problem:
                errors.append(str(problem))
        else:
            errors.append("no trace")
        if errors:
            failures += 1
            for line in errors[:12]:
                print("   " + line)
            if len(errors) > 12:
                print(f"   ... {len(errors) - 12} more")
            print(f"FAIL  seed {seed} ({folder / 'run.log'})", flush=True)
        else:
            print(f"pass  seed {seed}: {summary}", flush=True)

    if failures:
        print(f"knr_class_buffer: FAIL, {failures} of {len(SEEDS)} runs")
        return 1
    print(f"knr_class_buffer: PASS, {len(SEEDS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
