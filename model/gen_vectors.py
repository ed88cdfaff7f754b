#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pfp_model as model  # noqa: E402
from pfp_model import BEATS, COLUMNS, STRIPS, Settings, StreamRow, Commit  # noqa: E402

# FILE LAYOUT
MAGIC = 0x50465056
POOL_FILE = "pool.hex"
CASES_FILE = "cases.txt"
SCENE_ROWS = 64
CLEAN_ROWS = 32
POOL_ROWS = SCENE_ROWS + CLEAN_ROWS

OP_WRITE = 1
OP_READ = 2
OP_READ_DERIVED = 3
OP_POLL = 4
OP_CORE_RESET = 5
OP_APB_RESET = 6
OP_BOTH_RESET = 7
OP_COMMIT_RESET = 8
OP_FINALIZE = 9
OP_END = 10
OP_CLEAR_DERIVED = 11
OP_INIT_RESET = 12
OP_WAIT = 13
OP_TEST_MODE = 14
OP_READ_WITHIN = 15

DERIVED = {"FRAMES": 0, "FRAMES_CUT": 1, "FRAMES_DROPPED": 2, "STRIPS_MISSING": 3,
           "SEGMENTS_HELD": 4, "STATUS": 5}

FRAME_MAY_DROP = 1
FRAME_MAY_CUT = 2
FRAME_RATE = 4

ALT_DROP = 1
ANY_LABEL = 0xFFFF

RUN_FIGURE = 1
RUN_LABELS = 2
RUN_CUT_BACKLOG = 4

CORE_RESET_CYCLES = 16
APB_RESET_CYCLES = 4
LONG_RESET_CYCLES = 600
PASS_BOUND_FRAMES = 1000
PASS_BOUND_SLACK = 3
APB_CLOCKS = 10.5042  # core cycles in one apb_pclk cycle, for scheduling only
SETUP_END = 900       # first pixel row of a run
LATE_PERIOD = 100     # row period that holds a strip back by two rows after a lost row
LIFTED_LEVEL = 8200   # pixel offset under a hit threshold of 8192 ADU or more


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# POOL
def make_pool(seed=7):
    rng = random.Random(seed)
    width = STRIPS * COLUMNS
    scene = [[int(round(rng.gauss(0, 2.0))) for _ in range(width)] for _ in range(SCENE_ROWS)]

    def deposit(image, row, column, energy, spread):
        weights = {}
        centre = rng.uniform(0.45, 0.8)
        weights[(0, 0)] = centre
        rest = 1.0 - centre
        picks = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if (dr, dc) != (0, 0)]
        shares = [rng.random() ** 2 for _ in picks]
        total = sum(shares)
        for pick, share in zip(picks, shares):
            if spread:
                weights[pick] = rest * share / total
        for (dr, dc), weight in weights.items():
            r = row + dr
            c = column + dc
            if 0 <= r < len(image) and 0 <= c < width:
                image[r][c] += int(energy * weight)

    for row in range(SCENE_ROWS):
        for strip in range(STRIPS):
            for _ in range(rng.randint(4, 8)):
                column = strip * COLUMNS + rng.randrange(COLUMNS)
                deposit(scene, row, column, rng.randint(220, 420), True)
            if rng.random() < 0.3:
                column = strip * COLUMNS + rng.randrange(2, COLUMNS - 2)
                deposit(scene, row, column, rng.randint(500, 900), True)
        # edges and ties
        edge = rng.choice([0, 63, 64, 127, 128, 383, 384, 511, 512, 895, 1023])
        deposit(scene, row, edge, rng.randint(250, 400), True)
        tie = rng.randrange(2, width - 3)
        level = rng.randint(120, 200)
        scene[row][tie] = level
        scene[row][tie + 1] = level
        if row + 1 < SCENE_ROWS:
            vertical = rng.randrange(2, width - 3)
            scene[row][vertical] = level + 20
            scene[row + 1][vertical] = level + 20

    clean = [[0] * width for _ in range(CLEAN_ROWS)]
    for row in range(0, CLEAN_ROWS, 2):
        column = rng.randrange(1, 6)
        while column < width - 2:
            peak = rng.randint(150, 420)
            clean[row][column - 1] = rng.randint(0, peak - 1)
            clean[row][column] = peak
            clean[row][column + 1] = rng.randint(0, peak - 1)
            column += rng.randint(6, 30)

    image = scene + clean
    for row in image:
        for c, value in enumerate(row):
            row[c] = max(-32768, min(32767, value))
    return image


def pool_words(image):
    words = []
    for row in image:
        for strip in range(STRIPS):
            base = strip * COLUMNS
            for beat in range(BEATS):
                low = row[base + beat] & 0xFFFF
                high = row[base + 64 + beat] & 0xFFFF
                words.append((high << 16) | low)
    return words


# RUN BUILDER
class StimRow:
    def __init__(self, start, stream, sof, pool_row, pool_strip, offsets, valid, overrides):
        self.start = start
        self.stream = stream
        self.sof = sof
        self.pool_row = pool_row
        self.pool_strip = pool_strip
        self.offsets = offsets
        self.valid = valid
        self.overrides = dict(overrides)


class Frame:
    def __init__(self, open_time, flags=0):
        self.open_time = open_time
        self.flags = flags
        self.alternatives = []


class Run:
    def __init__(self, name, pool, seed):
        self.name = name
        self.pool = pool
        self.rng = random.Random(seed)
        self.stim = []
        self.ops = []
        self.ready = [(0, 1)]
        self.epochs = [[]]
        self.flags = 0
        self.watchdog = 0
        self.notes = []
        self.cases = []

    # stimulus
    def add_row(self, start, stream, sof, pool_row, pool_strip, offsets=(0, 0), valid=None, overrides=()):
        valid = valid if valid is not None else [True] * BEATS
        row = StimRow(start, stream, sof, pool_row % POOL_ROWS, pool_strip % STRIPS, offsets, valid, overrides)
        self.stim.append(row)
        return row

    def pixels(self, row):
        source = self.pool[row.pool_row][row.pool_strip * COLUMNS:(row.pool_strip + 1) * COLUMNS]
        values = [wrap16(source[c] + row.offsets[c // BEATS]) for c in range(COLUMNS)]
        for column, value in row.overrides.items():
            values[column] = wrap16(value)
        return values

    def stream_rows(self, rows=None):
        rows = self.stim if rows is None else rows
        return [StreamRow(row.start, row.stream, row.sof, self.pixels(row), list(row.valid)) for row in rows]

    # register port
    def op(self, code, time, arg=0, data=0, mask=0, flags=0):
        self.ops.append((code | (flags << 8), int(time), arg, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))

    def write(self, time, register, value, error=False):
        self.op(OP_WRITE, time, model.REGISTERS[register], value, 0, 1 if error else 0)

    def write_address(self, time, address, value, error):
        self.op(OP_WRITE, time, address, value, 0, 1 if error else 0)

    def read(self, time, register, expect, mask=0xFFFFFFFF, error=False):
        self.op(OP_READ, time, model.REGISTERS[register], expect, mask, 1 if error else 0)

    def read_address(self, time, address, expect, mask, error):
        self.op(OP_READ, time, address, expect, mask, 1 if error else 0)

    def read_derived(self, time, register):
        self.op(OP_READ_DERIVED, time, model.REGISTERS[register], DERIVED[register], 0)

    def poll(self, time, register, expect, mask):
        self.op(OP_POLL, time, model.REGISTERS[register], expect, mask)

    def write_settings(self, time, settings):
        for register, value in settings.registers().items():
            self.write(time, register, value)

    def commit(self, time, settings=None, wait=True):
        if settings is not None:
            self.write_settings(time, settings)
        self.write(time, "COMMIT", 1)
        if wait:
            self.poll(time, "COMMIT", 0, 1)

    def read_counters(self, time, expected):
        for name in model.COUNTERS:
            self.read(time, name, expected[name], 0xFFFF)
        self.read(time, "STATUS", expected["STATUS"], 0x7F)

    def read_derived_counters(self, time):
        for name in ("FRAMES", "FRAMES_CUT", "FRAMES_DROPPED", "STRIPS_MISSING", "SEGMENTS_HELD", "STATUS"):
            self.read_derived(time, name)

    def check_register_reset(self, time, keep=None):
        keep = keep or {}
        for name in ("ID", "CTRL", "HIT_THRESHOLD", "CLUSTER_THRESHOLD", "ENERGY_RECIP", "FILTER", "MIN_COUNT"):
            self.read(time, name, keep.get(name, model.REGISTER_RESET[name]))
        self.read(time, "COMMIT", 0, 3)

    def set_ready(self, time, value):
        self.ready.append((int(time), value))

    # expectation
    def new_epoch(self):
        self.epochs.append([])

    def frame(self, open_time, flags=0):
        frame = Frame(open_time, flags)
        self.epochs[-1].append(frame)
        return frame


def settings_of(**fields):
    return Settings(**fields)


# EXPECTED ROWS
def row_record(row, loop_counts=None):
    entries = [(column, count) for column, count in enumerate(row["counts"]) if count]
    loop_word = 0
    if loop_counts:
        for strip, count in loop_counts.items():
            loop_word |= min(count, 15) << (4 * strip)
    words = [(row["tuser"] & 3) | ((row["missing"] & 0xF) << 4) | (len(entries) << 16),
             row["held"] & 0xFFFF,
             loop_word]
    for column, count in entries:
        words.append(column | (count << 16))
    return words


def exact_frames(run, result, flags_of=None, loop=None):
    """Adds one frame per admitted model frame, with its rows as the only alternative."""
    rows_by_frame = {}
    for row in result.rows:
        rows_by_frame.setdefault(row["frame"], []).append(row)
    for record in result.frames:
        flags = flags_of(record) if flags_of else 0
        frame = run.frame(record.open_time, flags)
        if not record.admitted:
            frame.flags |= FRAME_MAY_DROP
            frame.alternatives.append((ANY_LABEL, [], ALT_DROP))
            continue
        rows = rows_by_frame.get(record.index, [])
        records = [row_record(row, (loop or {}).get((row["frame"], row["row"]))) for row in rows]
        frame.alternatives.append((0, records, 0))


# FIRST PASS TRIAL
def trial_b4(pixels, valid, b4, above_hits, settings, units=2):
    hits, mask, sums, counts = model.first_pass(pixels, valid, b4, above_hits, settings, units)
    after = []
    for unit in range(units):
        new_b4, sub, held = model.baseline_update(b4[unit], sums[unit], counts[unit], settings)
        after.append(new_b4)
    return after, hits


def craft_first_pixels(pixels, b4_now, b4_previous, settings, units=2):
    """Sets the first pixel of each segment to a hit under one baseline and not the other."""
    overrides = {}
    threshold = 16 * settings.hit_threshold
    for unit, column in enumerate(model.segment_first_columns(units)):
        low, high = sorted((b4_previous[unit], b4_now[unit]))
        value = (threshold + high) // 16
        if 16 * value - low > threshold and -32768 <= value <= 32767:
            overrides[column] = value
            pixels[column] = value
            # Beat 1, just under the threshold, is summed only when beat 0 is
            # not a hit, which doubles the change that a stale baseline makes.
            neighbour = (threshold + low) // 16
            overrides[column + 1] = neighbour
            pixels[column + 1] = neighbour
    return overrides


class Crafter:
    """Tracks each partition's baseline while rows are generated, to craft first pixels."""

    def __init__(self, settings, units=2):
        self.settings = settings
        self.units = units
        self.b4 = [[0] * units for _ in range(STRIPS)]
        self.previous_b4 = [None] * STRIPS
        self.previous = [None] * STRIPS

    def set_settings(self, settings):
        self.settings = settings

    def row(self, run, start, stream, sof, frame, number, pool_row, pool_strip, levels, rng,
            craft=True, valid=None, jumps=(16, 36), fixed=None, extra=None, rising=False):
        """Picks the row's offsets so that the baseline moves at least 1 ADU, then crafts."""
        valid = valid if valid is not None else [True] * BEATS
        above = None
        if self.previous[stream] is not None and self.previous[stream][0] == frame \
                and self.previous[stream][1] == number - 1:
            above = self.previous[stream][2]
        b4_now = self.b4[stream]
        choice = None
        for attempt in range(40):
            offsets = []
            for lane in range(2):
                centre = b4_now[lane] // 16
                step = rng.randint(*jumps) * (1 if rising else rng.choice((-1, 1)))
                if not rising and not -60 <= centre + step <= 250:
                    step = -step
                offsets.append(centre + step)
            if fixed is not None:
                offsets = list(fixed)
            row = StimRow(start, stream, sof, pool_row % POOL_ROWS, pool_strip % STRIPS, tuple(offsets), valid, extra or {})
            pixels = run.pixels(row)
            pixels = [pixels[c] if valid[c % BEATS] else 0 for c in range(COLUMNS)]
            overrides = {}
            if craft and self.previous_b4[stream] is not None:
                overrides = craft_first_pixels(pixels, b4_now, self.previous_b4[stream], self.settings, self.units)
            after, hits = trial_b4(pixels, valid, b4_now, above, self.settings, self.units)
            overrides.update(extra or {})
            choice = (offsets, overrides, after, hits)
            if fixed is not None or all(abs(a - b) >= 16 for a, b in zip(after, b4_now)):
                break
        offsets, overrides, after, hits = choice
        if fixed is None:
            for lane in range(2):
                levels[stream][lane] = offsets[lane]
        run.add_row(start, stream, sof, pool_row, pool_strip, tuple(offsets), valid, overrides)
        self.previous_b4[stream] = list(b4_now)
        self.b4[stream] = after
        self.previous[stream] = (frame, number, hits)
        return overrides


# BASELINE LOOP SENSITIVITY
def loop_sensitivity(result, crafted):
    """For each crafted segment, finds the first output slice that a stale baseline changes."""
    found = {}
    checked = 0
    for partition in result.partitions:
        calls = partition.log
        fresh = model.Partition(partition.index, partition.units)
        snapshots = []
        for call in calls:
            snapshots.append(fresh.state())
            fresh.replay(call)
        truth = {(item.frame, item.row): item.counts for item in fresh.slices}
        row_calls = [i for i, call in enumerate(calls) if call[0] == "row"]
        previous_b4 = None
        for position, index in enumerate(row_calls):
            time, frame, number, pixels, valid = calls[index][1]
            key = (partition.index, frame, number)
            state = snapshots[index]
            b4_now = state[0]
            if key in crafted and previous_b4 is not None:
                for unit, column in enumerate(model.segment_first_columns(partition.units)):
                    if column not in crafted[key]:
                        continue
                    trial = model.Partition(partition.index, partition.units)
                    trial.restore(state)
                    trial.take_row(time, frame, number, pixels, valid, stale={column: previous_b4[unit]})
                    for later in calls[index + 1:index + 5]:
                        trial.replay(later)
                    for item in trial.slices:
                        if truth.get((item.frame, item.row)) != item.counts:
                            slot = found.setdefault((item.frame, item.row), {})
                            slot[partition.index] = slot.get(partition.index, 0) + 1
                            checked += 1
                            break
            previous_b4 = b4_now
    return found, checked


# COMMON STIMULUS
def add_frame_rows(run, start, frame_rows, pool_base, rotation, offsets_of=None, skew_of=None,
                   period=72, clean=False):
    """Plain rows of one frame on every stream; returns the opening time."""
    for number in range(frame_rows):
        for stream in range(STRIPS):
            skew = skew_of(stream, number) if skew_of else 0
            offsets = offsets_of(stream, number) if offsets_of else (0, 0)
            pool_row = (SCENE_ROWS + (pool_base + number) % CLEAN_ROWS) if clean else (pool_base + number) % SCENE_ROWS
            run.add_row(start + number * period + skew, stream, number == 0, pool_row,
                        stream + rotation, offsets)
    return start


def quiet_reads(run, time, result, start=None):
    run.read_counters(time, result.counters(start=start))


def end_run(run, time):
    run.op(OP_FINALIZE, time, 400)
    run.op(OP_END, time + 10)
    run.watchdog = int(time + 20000)


# RUNS
def run_workload(pool):
    run = Run("workload", pool, 11)
    run.flags = RUN_FIGURE
    settings = settings_of(enable=1, frame_rows=16, hit_threshold=64, cluster_threshold=40,
                           energy_recip=0x8000, shift=2, clamp=32, min_count=16)
    run.op(OP_INIT_RESET, 0, 24, 6)
    run.commit(60, settings)
    crafter = Crafter(settings)
    levels = [[0, 0] for _ in range(STRIPS)]
    start = SETUP_END
    frames = 3
    crafted = {}
    for frame in range(frames):
        for number in range(16):
            time = start + (frame * 16 + number) * 72
            for stream in range(STRIPS):
                # A rising baseline keeps the crafted pixel a miss under the
                # current baseline, so no hit above masks the next one.
                overrides = crafter.row(run, time, stream, number == 0, frame, number,
                                        frame * 19 + number, stream + frame, levels, run.rng, rising=True)
                if overrides:
                    crafted[(stream, frame, number)] = {column for column in overrides if column in (0, 64)}
    last = start + frames * 16 * 72
    result = model.run_top(run.stream_rows(), [Commit(0, settings)])
    found, checked = loop_sensitivity(result, crafted)
    run.notes.append(f"baseline loop: {sum(len(v) for v in crafted.values())} segments crafted, "
                     f"{checked} shown in the output")
    exact_frames(run, result, loop=found)
    quiet_reads(run, last + 2500, result)
    end_run(run, last + 3000)
    return run


def run_settings(pool):
    run = Run("settings", pool, 12)
    first = settings_of(enable=1, frame_rows=16, hit_threshold=60, cluster_threshold=30,
                        energy_recip=0x4000, shift=2, clamp=40, min_count=16)
    second = settings_of(enable=1, frame_rows=12, hit_threshold=90, cluster_threshold=55,
                         energy_recip=0x9000, shift=1, clamp=12, min_count=40)
    run.op(OP_INIT_RESET, 0, 20, 5)
    run.commit(60, first)
    crafter = Crafter(first)
    levels = [[0, 0] for _ in range(STRIPS)]
    crafted = {}
    time = SETUP_END
    opens = []
    layout = [(first, 16), (first, 16), (second, 12), (second, 12)]
    for frame, (settings, rows) in enumerate(layout):
        crafter.set_settings(settings)
        opens.append(time)
        for number in range(rows):
            for stream in range(STRIPS):
                fixed = None
                if frame == 1 and 4 <= number <= 7 and stream == 2:
                    fixed = (levels[stream][0] + 1500, levels[stream][1])
                if frame == 1 and 5 <= number <= 6 and stream == 5:
                    fixed = (levels[stream][0] + 1500, levels[stream][1] + 1500)
                if frame == 2 and 3 <= number <= 4 and stream == 0:
                    half = {c: 2000 for c in range(20, 50)}
                    fixed = tuple(levels[stream])
                else:
                    half = None
                extra = None
                if frame == 3 and number == 5 and stream == 6:
                    extra = {10: 32767, 11: 32767, 74: -32768, 30: 9000, 31: 9100, 94: -4000, 95: 300}
                if half:
                    extra = half
                overrides = crafter.row(run, time + number * 72, stream, number == 0, frame, number,
                                        frame * 23 + number, stream + 3 * frame, levels, run.rng,
                                        craft=fixed is None or half is not None, fixed=fixed, extra=extra)
                overrides = set(overrides) - set(extra or {})
                overrides = {column for column in overrides if column in (0, 64)}
                if overrides:
                    crafted[(stream, frame, number)] = overrides
        time += rows * 72
    last = time
    # second set committed in the middle of frame 1
    commit_time = opens[1] + 8 * 72
    run.commit(commit_time, second)
    commits = [Commit(0, first), Commit(commit_time + 300, second)]
    result = model.run_top(run.stream_rows(), commits)
    found, checked = loop_sensitivity(result, crafted)
    run.notes.append(f"baseline loop: {checked} segments shown in the output")
    check_setting_boundary(run, result, first, second)
    check_hold(run, commits, result)
    exact_frames(run, result, loop=found)
    quiet_reads(run, last + 2500, result)
    run.op(OP_FINALIZE, last + 3000, 400)
    end_run(run, case_idle_apply(run, last + 4000))
    return run


def check_hold(run, commits, result):
    """Updating the baseline on a segment covered by hits must change the output."""
    original = model.baseline_update

    def never_hold(b4, total, count, settings):
        mean4 = model.row_mean(total, count) if count else 0
        limit = 16 * settings.clamp
        step = max(-limit, min(limit, mean4 - b4))
        return model.saturate(b4 + (step >> settings.shift), 20), model.subtrahend_of(mean4), False

    model.baseline_update = never_hold
    try:
        unheld = model.run_top(run.stream_rows(), commits)
    finally:
        model.baseline_update = original
    differ = sum(a["counts"] != b["counts"] for a, b in zip(result.rows, unheld.rows))
    held = result.counters()["SEGMENTS_HELD"]
    run.notes.append(f"bright feature: {held} segments held, {differ} rows differ without the hold")
    if differ == 0 or held == 0:
        raise model.ModelError("settings run does not show the baseline hold")


def check_setting_boundary(run, result, old, new):
    """The last rows before a change and the first after must show every setting."""
    changed = 0
    for partition in result.partitions:
        rows = partition.rows
        frames = sorted({row["frame"] for row in rows})
        if len(frames) < 3:
            continue
        before = [row for row in rows if row["frame"] == 1][-2:]
        after = [row for row in rows if row["frame"] == 2][:2]
        for row in after:
            hits_old = model.first_pass(row["pixels"], row["valid"], row["b4_before"], row["above_hits"],
                                        old, partition.units)
            hits_new = model.first_pass(row["pixels"], row["valid"], row["b4_before"], row["above_hits"],
                                        new, partition.units)
            if hits_old[0] != hits_new[0]:
                changed += 1
    run.notes.append(f"settings boundary: {changed} first rows whose hits differ under the old threshold")
    if changed == 0:
        raise model.ModelError("settings run does not show the threshold change")


def run_faults(pool):
    run = Run("faults", pool, 13)
    settings = settings_of(enable=1, frame_rows=16, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    run.op(OP_INIT_RESET, 0, 20, 5)
    run.commit(60, settings)
    rng = run.rng
    levels = [[rng.randint(-10, 10), rng.randint(-10, 10)] for _ in range(STRIPS)]
    time = SETUP_END
    frame_opens = []
    extra_row_frame = 7
    late_frame = 12
    for frame in range(13):
        rows = 10 if frame == 6 else 16
        period = LATE_PERIOD if frame == late_frame else 72
        frame_opens.append(time)
        for number in range(rows + (1 if frame == extra_row_frame else 0)):
            for stream in range(STRIPS):
                skew = 0
                valid = None
                if frame == 3 and stream == 5:
                    # one invalid beat in 16 consecutive rows, so every row
                    # buffer slot of the partition holds a malformed row once
                    valid = [beat != (5 * number + 7) % BEATS for beat in range(BEATS)]
                if frame in (1, 2) and stream == 3 and (frame == 2 or number >= 6):
                    continue
                if frame == 4:
                    skew = 0 if stream == 5 else 4
                    if stream == 5 and number == 7:
                        continue
                if frame == 5:
                    skew = 4 if number >= 3 else 0
                    if stream == 2:
                        skew = 4 if number == 2 else 0
                    if stream == 6 and number == 9:
                        skew = 10
                    if stream == 6 and number == 10:
                        continue
                    if stream in (1, 5) and number == 5:
                        valid = [beat not in (10, 11, 40) for beat in range(BEATS)]
                if frame == 8:
                    if number == stream + 1:
                        valid = [beat not in (stream, 2 * stream + 20, 63 - stream) for beat in range(BEATS)]
                    if stream == 0 and number == 12:
                        skew = 10
                    if stream == 0 and number in (13, 14):
                        continue
                if frame == 9:
                    # stream k loses row 2k+1; it leads the row after by SKEW_MAX
                    lost = 2 * stream + 1
                    if number == lost:
                        continue
                    skew = 0 if number == lost + 1 else 4
                if frame == 10 and ((stream == 6 and number >= 9) or (stream == 1 and number >= 13)):
                    continue
                if frame == late_frame and stream == 1 and number == 6:
                    continue
                for lane in range(2):
                    levels[stream][lane] = max(-30, min(30, levels[stream][lane] + rng.randint(-3, 3)))
                run.add_row(time + number * period + skew, stream, number == 0, frame * 7 + number,
                            stream + frame, tuple(levels[stream]), valid)
        time += rows * period + (72 if frame == extra_row_frame else 0) + (8 if frame in (4, 5, 9) else 0)
        if frame == 5:
            clear_time = time + 600
            time += 2000
    last = time
    result = model.run_top(run.stream_rows(), [Commit(0, settings)])
    rate_frames = {2}

    def flags_of(record):
        return FRAME_RATE if record.index in rate_frames else 0
    exact_frames(run, result, flags_of)
    run.stray = [(frame_opens[5] + 12 * 72 + 65, 4, 3)]

    # counters and sticky bits cleared in the gap after frame 5
    before = result.counters(end=clear_time)
    run.read_counters(clear_time, before)
    run.write(clear_time, "STATUS", 1 << model.STATUS_BITS["FORMAT"])
    run.read(clear_time + 400, "STATUS", before["STATUS"] & ~(1 << model.STATUS_BITS["FORMAT"]), 0x7F)
    run.write(clear_time + 400, "STATUS", 0x7F)
    for name in model.COUNTERS:
        run.write(clear_time + 400, name, 0x1234)
    run.read_counters(clear_time + 1200, result.counters(start=clear_time, end=clear_time + 1200))
    quiet_reads(run, last + 2500, result, start=clear_time)
    run.op(OP_FINALIZE, last + 3000, 400)
    time = last + 4000
    for case in (case_tag_wrap, case_single_strips, case_overtaking_strip, case_late_slice, case_absent_late,
                 case_stalled_return, case_give_up, case_stalled_give_up):
        time = case(run, time)
    end_run(run, time)
    missing = [(row["frame"], row["row"], row["missing"]) for row in result.rows if row["missing"]]
    run.notes.append(f"zero-filled rows: {missing}")
    late = [row for row in result.rows if row["frame"] == late_frame and 1 not in row["present"]]
    if [row["row"] for row in late] != [6]:
        raise model.ModelError(f"faults run: strip 1 of the slow frame is missing from rows "
                               f"{[row['row'] for row in late]}")
    return run


def backlog_classes(opens, frame_rows, ready, period=72, end=None):
    """Fluid estimate of the rows waiting for output, to mark the frames that must pass whole.

    A frame must be whole when the row buffer is nearly empty at its opening and
    stays well under HIGH_MARK, with two rows of margin for the count buffer,
    the slice FIFOs and the skid buffer that the estimate does not see.
    """
    end = end or opens[-1] + frame_rows * period + 2000
    changes = sorted(ready)
    arrivals = {}
    classes = []
    waiting = 0.0
    ready_now = 1
    change = 0
    frame_index = 0
    admitted = False
    worst = 0.0
    for time in range(end):
        while change < len(changes) and changes[change][0] <= time:
            ready_now = changes[change][1]
            change += 1
        if frame_index < len(opens) and time == opens[frame_index]:
            if frame_index > 0:
                classes.append((opening_buffer, worst))
            opening_buffer = max(0.0, waiting - 6)
            admitted = opening_buffer <= model.OPEN_MARK
            worst = opening_buffer
            if admitted:
                for row in range(frame_rows):
                    arrivals[time + row * period + BEATS] = arrivals.get(time + row * period + BEATS, 0) + 1
            frame_index += 1
        if time in arrivals:
            waiting += arrivals.pop(time)
        if ready_now and waiting > 0:
            waiting = max(0.0, waiting - 1.0 / BEATS)
        worst = max(worst, waiting - 6)
    classes.append((opening_buffer, worst))
    return [opening <= 2 and peak <= model.HIGH_MARK - 3 for opening, peak in classes]


def run_stall(pool):
    run = Run("stall", pool, 14)
    run.flags = RUN_CUT_BACKLOG
    settings = settings_of(enable=1, frame_rows=12, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x0100, shift=3, clamp=0, min_count=16)
    run.op(OP_INIT_RESET, 0, 20, 5)
    run.commit(60, settings)
    skews = [(3 * stream) % 5 for stream in range(STRIPS)]
    frame_time = 12 * 72
    opens = [SETUP_END + f * frame_time for f in range(13)]
    opens += [opens[-1] + frame_time + 1200 + f * frame_time for f in range(3)]
    opens += [opens[-1] + frame_time + 1500 + f * frame_time for f in range(2)]
    opens += [opens[-1] + frame_time + 1500]
    long_start = opens[2] + 3 * 72
    long_end = opens[12] + 50
    shorts = [(opens[13] + 2 * 72 + 7, 30), (opens[13] + 7 * 72 + 33, 100), (opens[14] + 4 * 72 + 50, 200)]
    hold_start = opens[16] + 6 * 72 + 20
    hold_end = hold_start + frame_time
    run.set_ready(long_start, 0)
    run.set_ready(long_end, 1)
    for begin, length in shorts:
        run.set_ready(begin, 0)
        run.set_ready(begin + length, 1)
    run.set_ready(hold_start, 0)
    run.set_ready(hold_end, 1)
    free = backlog_classes(opens, 12, run.ready)
    if not free[13] or not free[-1]:
        raise model.ModelError(f"stall run: frames after release are not sure to pass: {free}")
    frames = []
    for index, open_time in enumerate(opens):
        first = len(run.stim)
        add_frame_rows(run, open_time, 12, (index * 6) % CLEAN_ROWS, index, skew_of=lambda s, n: skews[s],
                       clean=True)
        frames.append(run.stim[first:])
    for index, rows in enumerate(frames):
        open_time = opens[index]
        result = model.run_top(run.stream_rows(rows), start_settings=settings)
        frame = run.frame(open_time, 0 if free[index] else FRAME_MAY_DROP | FRAME_MAY_CUT)
        cut_free_check(result)
        frame.alternatives.append((1, [row_record(row) for row in result.rows], 0))
        if not free[index]:
            frame.alternatives.append((ANY_LABEL, [], ALT_DROP))
    last = opens[-1] + frame_time
    finish_derived(run, last, close=False)
    clear_in_reset(run, last + 2000, 0)
    single = settings_of(enable=1, frame_rows=1, hit_threshold=64, cluster_threshold=32,
                         energy_recip=0x0100, shift=3, clamp=0, min_count=16)
    end = pass_bound(run, last + 3500, PASS_BOUND_FRAMES, single)
    run.op(OP_END, end)
    run.watchdog = int(end + 20000)
    run.notes.append("frames that must pass whole: " + "".join("w" if item else "-" for item in free))
    return run


def single_row_admissions(opens, pass_clocks=BEATS, ready=6, age=2):
    """Frames of one row admitted when each costs a load pass and a flush pass.

    Two passes per frame outlast the 72-clock frame period, so the row buffer
    stays near OPEN_MARK and the admitted frames follow the pass rate. The
    count does not move with the latencies that the specification leaves open
    (ready, age), only with the length of a pass.
    """
    free_at = None
    leave = []
    admitted = 0
    for time in opens:
        if sum(1 for clock in leave if clock > time - age) <= model.OPEN_MARK:
            admitted += 1
            start = time + BEATS + ready if free_at is None else max(free_at, time + BEATS + ready)
            leave.append(start + pass_clocks)
            free_at = start + 2 * pass_clocks
        leave = [clock for clock in leave if clock > time - age]
    return admitted


def pass_bound(run, time, count, settings):
    """One-row frames at the full row rate, so that the second pass is the bottleneck."""
    run.commit(time, settings)
    run.new_epoch()
    opens = [time + 600 + index * 72 for index in range(count)]
    contents = {}
    for index, open_time in enumerate(opens):
        rows_before = len(run.stim)
        pool_row = SCENE_ROWS + (index % 4) * 2
        for stream in range(STRIPS):
            run.add_row(open_time, stream, True, pool_row, stream)
        if pool_row not in contents:
            contents[pool_row] = [row_record(row) for row in frozen_frame(run, run.stim[rows_before:], settings)]
        frame = run.frame(open_time, FRAME_MAY_DROP)
        frame.alternatives.append((1, contents[pool_row], 0))
        frame.alternatives.append((ANY_LABEL, [], ALT_DROP))
    expected = single_row_admissions(opens)
    slower = single_row_admissions(opens, pass_clocks=BEATS + 1)
    if expected - slower <= 2 * PASS_BOUND_SLACK:
        raise model.ModelError(f"stall run: {expected} frames pass, {slower} with a clock lost per pass")
    run.notes.append(f"one-row frames: {expected} of {count} admitted, {slower} with a clock lost per pass")
    end = opens[-1] + 72
    run.op(OP_WAIT, end + 1500)
    run.op(OP_FINALIZE, end + 1500, 400)
    run.read_derived(end + 1600, "FRAMES")
    run.op(OP_READ_WITHIN, end + 1600, model.REGISTERS["FRAMES"], expected - PASS_BOUND_SLACK,
           expected + PASS_BOUND_SLACK)
    return end + 1700


def clear_in_reset(run, time, pool_row):
    """A plain pix_sol with no frame open is rejected; then every counter is cleared in a long core reset.

    The core holds its last status copy while it is in reset, and a clear
    must still show 0 in the register-side copy at once.
    """
    run.add_row(time, 3, False, pool_row, 3)
    run.read(time + 200, "ROWS_REJECTED", 1, 0xFFFF)
    run.read_derived(time + 200, "FRAMES_CUT")
    run.op(OP_CORE_RESET, time + 500, LONG_RESET_CYCLES, flags=1)
    for name in model.COUNTERS:
        run.write(time + 600, name, 0)
    for name in model.COUNTERS:
        run.read(time + 600, name, 0, 0xFFFF)
    run.op(OP_WAIT, time + 500 + LONG_RESET_CYCLES)
    for name in model.COUNTERS:
        run.read(time + 800 + LONG_RESET_CYCLES, name, 0, 0xFFFF)


def cut_free_check(result):
    """In a frame-prefix run the last row sent before a cut must equal its row in the whole frame."""
    for partition in result.partitions:
        rows = partition.rows
        corrected = [model.correct(row["pixels"], row["subs"], partition.units) for row in rows]
        slices = {(item.frame, item.row): item.counts for item in partition.slices}
        for index, row in enumerate(rows):
            above = corrected[index - 1] if index > 0 else None
            alone = model.second_pass(above, corrected[index], None, row["settings"])
            if alone != slices[(row["frame"], row["row"])]:
                raise model.ModelError(f"row {row['row']} of strip {partition.index} changes when the frame is cut after it")


def finish_derived(run, last, close=True):
    run.op(OP_WAIT, last + 1500)
    run.op(OP_FINALIZE, last + 1500, 400)
    run.read_derived_counters(last + 1600)
    run.read(last + 1600, "ROWS_REJECTED", 0, 0xFFFF)
    if close:
        run.op(OP_END, last + 1700)
        run.watchdog = int(last + 20000)


def frozen_frame(run, rows, settings):
    return model.run_top(run.stream_rows(rows), start_settings=settings).rows


def run_commits(pool):
    run = Run("commits", pool, 15)
    base = dict(enable=1, frame_rows=16, shift=3, clamp=0, min_count=16)
    set_a = settings_of(hit_threshold=64, cluster_threshold=30, energy_recip=0x0800, **base)
    set_b = settings_of(hit_threshold=100, cluster_threshold=50, energy_recip=0x1000, **base)
    set_c = settings_of(hit_threshold=48, cluster_threshold=70, energy_recip=0x0C00, **base)
    run.op(OP_INIT_RESET, 0, 20, 5)
    run.commit(60, set_a)
    # protocol errors: read-only, unmapped
    run.write(400, "ID", 0x12345678, error=True)
    run.read(400, "ID", model.ID_VALUE)
    run.read_address(400, 0x0C, 0, 0, True)
    run.write_address(400, 0x100, 5, True)
    run.write(400, "FRAMES", 0)
    rng = run.rng
    frame_time = 16 * 72
    count = 10
    opens = [SETUP_END + f * frame_time for f in range(3)]
    opens += [opens[-1] + frame_time + 1500 + f * frame_time for f in range(count - 3)]
    # The frames of set D sit 8200 ADU up, under a hit threshold with bit 13
    # set, so that only their photons are hits.
    lifted = (8, 9)
    frames = []
    for index, open_time in enumerate(opens):
        first = len(run.stim)
        lift = LIFTED_LEVEL if index in lifted else 0
        add_frame_rows(run, open_time, 16, index * 11, index,
                       offsets_of=lambda s, n: (rng.randint(-15, 15) + lift, rng.randint(-15, 15) + lift))
        frames.append(run.stim[first:])

    # case 2: stall so the second pass lags, then a second commit while the first set is pending
    run.set_ready(opens[1] + 8 * 72, 0)
    run.set_ready(opens[2] + 450, 1)
    run.commit(opens[1] + 8 * 72, set_b, wait=False)
    run.poll(opens[1] + 8 * 72, "COMMIT", 0, 1)
    run.write_settings(opens[2] + 72, set_c)
    run.write(opens[2] + 100, "COMMIT", 1)
    run.read(opens[2] + 100, "COMMIT", 1, 1)
    run.write(opens[2] + 150, "COMMIT", 1, error=True)
    # a staging write while set C is busy stays out of it, and R6 below writes it again
    run.write(opens[2] + 200, "HIT_THRESHOLD", 90)
    run.read(opens[2] + 200, "HIT_THRESHOLD", 90)
    run.read(opens[2] + 420, "COMMIT", 3, 3)
    run.poll(opens[2] + 420, "COMMIT", 0, 3)

    # R6: writes straddling a start of frame without a commit, then with one
    set_d = settings_of(hit_threshold=0x2000 + 80, cluster_threshold=40, energy_recip=0x1400, **base)
    run.write(opens[5] - 30, "HIT_THRESHOLD", 120)
    run.write(opens[5] + 2, "ENERGY_RECIP", 0x0400)
    run.write(opens[7] - 25, "HIT_THRESHOLD", set_d.hit_threshold)
    run.write(opens[7] - 5, "CLUSTER_THRESHOLD", set_d.cluster_threshold)
    run.write(opens[7] + 15, "ENERGY_RECIP", set_d.energy_recip)
    run.write(opens[7] + 40, "COMMIT", 1)
    run.poll(opens[7] + 40, "COMMIT", 0, 3)

    plan = {0: [(1, set_a)], 1: [(1, set_a)], 2: [(2, set_b)], 3: [(3, set_c), (2, set_b)],
            4: [(3, set_c)], 5: [(3, set_c)], 6: [(3, set_c)], 7: [(3, set_c)], 8: [(4, set_d)], 9: [(4, set_d)]}
    for index, rows in enumerate(frames):
        frame = run.frame(opens[index])
        for label, settings in plan[index]:
            frame.alternatives.append((label, [row_record(row) for row in frozen_frame(run, rows, settings)], 0))
    # The stall leaves about three rows of frame 1 in the row buffer when frame 2
    # opens, under OPEN_MARK, so the fluid estimate is only asked about the rest.
    free = backlog_classes(opens, 16, run.ready)
    if not all(free[3:]):
        raise model.ModelError(f"commits run: a frame may be refused: {free}")
    mixed_check(run, frames[2], set_b, set_c)
    mixed_check(run, frames[3], set_c, set_b)
    for index in lifted:
        threshold_bit_check(run, frames[index], set_d)
    finish_derived(run, opens[-1] + frame_time)
    return run


def threshold_bit_check(run, rows, settings):
    """Every set bit of the hit threshold must change the frame's counts when it is cleared."""
    pure = frozen_frame(run, rows, settings)
    shown = []
    for bit in range(16):
        if not settings.hit_threshold >> bit & 1:
            continue
        cleared = replace(settings, hit_threshold=settings.hit_threshold & ~(1 << bit))
        differ = sum(a["counts"] != b["counts"] for a, b in zip(pure, frozen_frame(run, rows, cleared)))
        if differ == 0:
            raise model.ModelError(f"hit threshold bit {bit} does not show in the output")
        shown.append(f"bit {bit} {differ}")
    run.notes.append(f"hit threshold 0x{settings.hit_threshold:04x}, rows of {len(pure)} that differ "
                     f"with one bit cleared: " + ", ".join(shown))


def mixed_check(run, rows, first_set, second_set):
    """A frame thresholded with one set and quantized with the other must match neither."""
    mixed_rows = mixed_frame(run, rows, first_set, second_set)
    pure_first = frozen_frame(run, rows, first_set)
    pure_second = frozen_frame(run, rows, second_set)
    same_first = sum(a["counts"] == b["counts"] for a, b in zip(mixed_rows, pure_first))
    same_second = sum(a["counts"] == b["counts"] for a, b in zip(mixed_rows, pure_second))
    run.notes.append(f"mixed set: {len(mixed_rows)} rows, {same_first} equal to the first set, "
                     f"{same_second} to the second")
    if mixed_rows[0]["counts"] == pure_first[0]["counts"] or mixed_rows[0]["counts"] == pure_second[0]["counts"]:
        raise model.ModelError("mixed settings not visible in row 0")


def mixed_frame(run, rows, first_set, second_set):
    partitions = []
    for stream in range(STRIPS):
        partition = model.Partition(stream)
        partition.start_frame(0, first_set, False)
        for row in run.stream_rows([r for r in rows if r.stream == stream]):
            number = (row.time - rows[0].start + 10) // 72
            partition.settings = first_set
            partition.take_row(row.time, 0, number, row.pixels, row.valid)
            if partition.waiting is not None:
                partition.waiting.settings = second_set
        partition.end_frame(rows[-1].start + 200)
        partitions.append(partition)
    return model.merge(partitions, model.Events(), {0: 0})


def run_skew(pool):
    run = Run("skew", pool, 16)
    run.flags = RUN_LABELS
    rng = run.rng
    run.op(OP_INIT_RESET, 0, 20, 5)
    period = 76
    frame_rows = 4
    frame_time = frame_rows * period
    # a coarse sweep, then single cycles across the landing seen at about 45
    # cycles before the first sof
    offsets = [-70, -58] + list(range(-50, -35)) + [-20, 0]
    commits = len(offsets)
    count = 2 * commits + 3
    opens = [SETUP_END + f * frame_time for f in range(count)]
    sets = []
    for index in range(commits):
        sets.append(settings_of(enable=0 if index in (7, 12) else 1, frame_rows=frame_rows,
                                hit_threshold=50 + 5 * index, cluster_threshold=25 + 2 * index,
                                energy_recip=0x0600 + 0x00C0 * index, shift=3, clamp=0, min_count=16))
    frames = []
    for index, open_time in enumerate(opens):
        first = len(run.stim)
        add_frame_rows(run, open_time, frame_rows, index * 5, index,
                       offsets_of=lambda s, n: (rng.randint(-12, 12), rng.randint(-12, 12)),
                       skew_of=lambda s, n: rng.randint(0, model.SKEW_MAX), period=period)
        frames.append(run.stim[first:])
    # commit i is written near the opening of frame 2i+2
    for index in range(commits):
        target = 2 * index + 2
        time = opens[target] + offsets[index]
        run.write_settings(time - 150, sets[index])
        run.write(time, "COMMIT", 1)
        run.poll(time, "COMMIT", 0, 1)
    content = {}
    for index, rows in enumerate(frames):
        frame = run.frame(opens[index])
        candidates = []
        if index < 2:
            candidates = [None]
        else:
            commit = (index - 2) // 2
            if commit >= commits:
                candidates = [commits - 1]
            elif index % 2 == 0:
                candidates = [commit - 1 if commit > 0 else None, commit]
            else:
                candidates = [commit]
        for commit in candidates:
            if commit is None or not sets[commit].enable:
                label = 0 if commit is None else commit + 1
                frame.alternatives.append((label, [], ALT_DROP))
                frame.flags |= FRAME_MAY_DROP
                continue
            key = (index, commit)
            if key not in content:
                content[key] = [row_record(row) for row in frozen_frame(run, rows, sets[commit])]
            frame.alternatives.append((commit + 1, content[key], 0))
    finish_derived(run, opens[-1] + frame_time)
    run.notes.append(f"commit offsets from the first sof: {offsets}")
    return run


def reset_run(pool, name, seed, kind):
    """Core, register or both resets in mid-traffic, at the minimum length."""
    run = Run(name, pool, seed)
    settings = settings_of(enable=1, frame_rows=16, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=2, clamp=48, min_count=16)
    later = settings_of(enable=1, frame_rows=16, hit_threshold=72, cluster_threshold=36,
                        energy_recip=0x2400, shift=2, clamp=48, min_count=16)
    run.op(OP_INIT_RESET, 0, CORE_RESET_CYCLES, APB_RESET_CYCLES)
    run.check_register_reset(0)
    for name_ in model.COUNTERS:
        run.read(0, name_, 0, 0xFFFF)
    run.read(0, "STATUS", 0, 0x7F)
    run.commit(0, settings)
    rng = run.rng
    levels = [[rng.randint(30, 45), rng.randint(30, 45)] for _ in range(STRIPS)]
    period = 72
    start = SETUP_END + 300
    frame_time = 16 * period

    def stream_frame(open_time, index):
        for number in range(16):
            for stream in range(STRIPS):
                time = open_time + number * period
                for lane in range(2):
                    levels[stream][lane] = max(20, min(50, levels[stream][lane] + rng.randint(-4, 4)))
                run.add_row(time, stream, number == 0, index * 13 + number, stream + index,
                            tuple(levels[stream]))

    # two frames, a reset in frame 1, then the rest of frame 1 and two more frames
    opens = [start + f * frame_time for f in range(5)]
    reset_row = 7
    reset_time = opens[1] + reset_row * period - CORE_RESET_CYCLES
    if kind == "core":
        # row 7 starts one clock after the release, which only a bypassed
        # synchronizer lets the core see
        reset_time -= 1
    for index in range(5):
        stream_frame(opens[index], index)
    end_time = opens[-1] + frame_time

    if kind in ("core", "both"):
        ignore_end = reset_time + CORE_RESET_CYCLES + (-1 if kind == "core" else 2)
        before = [row for row in run.stim if row.start < reset_time]
        after = [row for row in run.stim if row.start > ignore_end]
        if kind == "core":
            # Test mode bypasses the reset synchronizer; with scan_en low the
            # core works as before, and the reset pin acts directly.
            run.op(OP_TEST_MODE, reset_time - 300, 1)
            run.op(OP_CORE_RESET, reset_time, CORE_RESET_CYCLES)
            run.commit(reset_time + CORE_RESET_CYCLES, wait=True)
            keep = {name_: value for name_, value in settings.registers().items()}
            run.check_register_reset(reset_time + 400, keep)
            restart = settings
        else:
            run.op(OP_BOTH_RESET, reset_time, CORE_RESET_CYCLES, APB_RESET_CYCLES)
            run.write_settings(reset_time, later)
            run.read(reset_time, "CTRL", later.registers()["CTRL"])
            run.commit(reset_time, wait=True)
            restart = later
        first = model.run_top(run.stream_rows(before), [Commit(0, settings)])
        second_commit = reset_time + CORE_RESET_CYCLES + (150 if kind == "core" else 350)
        second = model.run_top(run.stream_rows(after), [Commit(second_commit, restart)])
        for frame_open in opens:
            if second_commit - 150 < frame_open < second_commit + 250:
                raise model.ModelError("frame opens too close to the commit after reset")

        def near_reset(record):
            return FRAME_MAY_CUT | FRAME_MAY_DROP if record.open_time > reset_time - 2 * frame_time else 0
        exact_frames(run, first, near_reset)
        run.new_epoch()
        exact_frames(run, second)
        # baselines must restart from 0: the same rows with the old baselines differ
        stale_b4 = [list(partition.b4) for partition in first.partitions]
        stale = model.run_top(run.stream_rows(after), [Commit(second_commit, restart)], start_b4=stale_b4)
        differ = sum(a["counts"] != b["counts"] for a, b in zip(second.rows, stale.rows))
        run.notes.append(f"rows after reset that differ without a baseline reset: {differ} of {len(second.rows)}")
        if differ == 0:
            raise model.ModelError("reset run cannot see the baseline reset")
        quiet_reads(run, end_time + 2500, second)
    else:
        run.op(OP_APB_RESET, reset_time, APB_RESET_CYCLES)
        run.read(reset_time, "CTRL", model.REGISTER_RESET["CTRL"])
        run.write(reset_time, "HIT_THRESHOLD", 0x77)
        run.read(reset_time, "HIT_THRESHOLD", 0x77)
        run.check_register_reset(reset_time + 200, {"HIT_THRESHOLD": 0x77})
        commit_time = opens[3] + 4 * period
        run.commit(commit_time, later)
        result = model.run_top(run.stream_rows(), [Commit(SETUP_END - 300, settings),
                                                   Commit(commit_time + 300, later)])
        exact_frames(run, result)
        quiet_reads(run, end_time + 2500, result)
    end_run(run, end_time + 3000)
    return run


def transfer_run(pool, name, seed, kind, offsets):
    """A reset in each cycle of a settings transfer, alternating two sets."""
    run = Run(name, pool, seed)
    run.flags = RUN_LABELS
    rng = run.rng
    run.op(OP_INIT_RESET, 0, 20, 5)
    base = dict(enable=1, frame_rows=2, shift=3, clamp=0, min_count=16)

    def make(index):
        return settings_of(hit_threshold=50 + (index % 7) * 9, cluster_threshold=20 + (index % 5) * 7,
                           energy_recip=0x0500 + 0x0100 * (index % 11), **base)

    sets = [make(index) for index in range(2 * len(offsets) + 1)]
    run.commit(60, sets[0])
    period = 288
    iteration = 1152 if kind == "core" else 1296
    start = SETUP_END
    total = start + iteration * len(offsets) + 432
    times = list(range(start, total, period))
    by_time = {}
    for index, time in enumerate(times):
        first = len(run.stim)
        add_frame_rows(run, time, 2, index * 3, index,
                       offsets_of=lambda s, n: (rng.randint(-12, 12), rng.randint(-12, 12)))
        by_time[time] = run.stim[first:]

    plan = []
    for step, offset in enumerate(offsets):
        begin = start + step * iteration + 40
        staged = sets[2 * step + 1]
        restore = sets[2 * step + 2]
        if kind == "core":
            run.write(begin, "HIT_THRESHOLD", staged.hit_threshold)
            run.write(begin, "CLUSTER_THRESHOLD", staged.cluster_threshold)
            run.write(begin, "ENERGY_RECIP", staged.energy_recip)
            commit_time = begin + 100
            run.op(OP_COMMIT_RESET, commit_time, offset, 0)
            run.poll(commit_time + 100, "COMMIT", 0, 1)
            run.write(commit_time + 400, "HIT_THRESHOLD", restore.hit_threshold)
            run.write(commit_time + 400, "CLUSTER_THRESHOLD", restore.cluster_threshold)
            run.write(commit_time + 400, "ENERGY_RECIP", restore.energy_recip)
            run.commit(commit_time + 400)
        else:
            run.write_settings(begin, staged)
            commit_time = begin + 180
            run.op(OP_COMMIT_RESET, commit_time, offset, 1)
            run.poll(commit_time + 100, "COMMIT", 0, 1)
            run.write_settings(commit_time + 300, restore)
            run.commit(commit_time + 300)
        plan.append((commit_time, 2 * step + 1))

    contents = {}

    def add(frame, time, label):
        if label == "drop":
            frame.flags |= FRAME_MAY_DROP
            frame.alternatives.append((ANY_LABEL, [], ALT_DROP))
            return
        key = (time, label)
        if key not in contents:
            contents[key] = [row_record(row) for row in frozen_frame(run, by_time[time], sets[label])]
        frame.alternatives.append((label, contents[key], 0))

    epochs = [[]]
    for time in times:
        labels = [0]
        new_epoch = False
        for commit_time, number in plan:
            if time < commit_time - 40:
                break
            if kind == "core":
                if time < commit_time + 400:
                    labels = ["drop", number]
                elif time < commit_time + 650:
                    labels = ["drop", number, number + 1]
                else:
                    labels = [number + 1]
                new_epoch = (time - (commit_time - 40)) < period
            else:
                if time < commit_time + 300:
                    labels = [number - 1, number]
                elif time < commit_time + 900:
                    labels = [number - 1, number, number + 1]
                else:
                    labels = [number + 1]
        if new_epoch and kind == "core":
            # frames still in the pipeline when the reset lands are lost or cut
            for frame in epochs[-1]:
                if frame.open_time > time - 400:
                    frame.flags |= FRAME_MAY_DROP | FRAME_MAY_CUT
                    if not any(alt[2] & ALT_DROP for alt in frame.alternatives):
                        frame.alternatives.append((ANY_LABEL, [], ALT_DROP))
            epochs.append([])
        frame = Frame(time)
        epochs[-1].append(frame)
        for label in labels:
            add(frame, time, label)
    run.epochs = epochs
    run.op(OP_WAIT, total + 1500)
    run.op(OP_FINALIZE, total + 1500, 400)
    run.read_derived(total + 1600, "FRAMES")
    run.read_derived(total + 1600, "FRAMES_CUT")
    run.op(OP_END, total + 1700)
    run.watchdog = int(total + 20000)
    run.notes.append(f"{kind} reset offsets: {offsets}")
    return run


# CASES AFTER A CORE RESET
# Each case starts its own epoch with a core reset, so that a failure in one
# case leaves the matcher of the next one alone. A case returns the cycle at
# which the next may start, and records its cycle span for the bench targets.
CASE_SETTLE = 1500    # reset, commit and first row of a case


def case_start(run, time, settings, name):
    run.op(OP_CORE_RESET, time, CORE_RESET_CYCLES)
    run.new_epoch()
    run.commit(time + CORE_RESET_CYCLES, settings)
    run.cases.append([name, time, None])
    return time + CASE_SETTLE


def case_end(run, time, result=None):
    """Waits for the output to drain, then reads the counters, exactly or as the output shows them."""
    run.op(OP_FINALIZE, time, 400)
    if result is None:
        run.read_derived_counters(time + 100)
        run.read(time + 100, "ROWS_REJECTED", 0, 0xFFFF)
    else:
        quiet_reads(run, time + 100, result)
    run.cases[-1][2] = time + 1500
    return time + 1500


def case_frames(run, result, may_drop=()):
    """The model's frames, the frames in may_drop also as dropped, since their admission is left open."""
    rows_by_frame = {}
    for row in result.rows:
        rows_by_frame.setdefault(row["frame"], []).append(row_record(row))
    for record in result.frames:
        frame = run.frame(record.open_time)
        frame.alternatives.append((0, rows_by_frame.get(record.index, []), 0))
        if record.index in may_drop:
            frame.flags |= FRAME_MAY_DROP
            frame.alternatives.append((ANY_LABEL, [], ALT_DROP))


def case_rows(run, open_time, frame_rows, period, pool_base, levels, skip=(), skew=None, pool_row_of=None):
    """One frame of plain rows; skip holds (stream, row) pairs that are not sent."""
    for number in range(frame_rows):
        for stream in range(STRIPS):
            if (stream, number) in skip:
                continue
            late = skew(stream, number) if skew else 0
            pool_row = pool_row_of(stream, number) if pool_row_of else pool_base + number
            run.add_row(open_time + number * period + late, stream, number == 0, pool_row, stream + pool_base,
                        tuple(levels[stream]))


def strip_counts(row, strip):
    return row["counts"][strip * COLUMNS:(strip + 1) * COLUMNS]


def case_idle_apply(run, time):
    """A commit lands while one partition, idle at the apply, has not yet taken a row of the frame."""
    shared = dict(enable=1, frame_rows=8)
    set_a = settings_of(hit_threshold=60, cluster_threshold=30, energy_recip=0x4000, shift=2, clamp=40,
                        min_count=16, **shared)
    set_b = settings_of(hit_threshold=84, cluster_threshold=44, energy_recip=0x6800, shift=1, clamp=12,
                        min_count=60, **shared)
    start = case_start(run, time, set_a, "idle apply")
    run.write_settings(start - 600, set_b)
    levels = [[30 + 3 * stream, 24 - 2 * stream] for stream in range(STRIPS)]
    frame_time = 676
    opens = [start + index * frame_time for index in range(3)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = {(6, number) for number in range(5)} if index == 0 else ()
        case_rows(run, open_time, 8, 72, 8 * index, levels, skip)
    rows = run.stream_rows(run.stim[first:])
    run.write(start + 150, "COMMIT", 1)
    run.poll(start + 150, "COMMIT", 0, 1)

    # B lands at the second frame, or at the third when the apply of A holds the commit back
    early = model.run_top(rows, [Commit(0, set_a), Commit(start + 400, set_b)])
    late = model.run_top(rows, [Commit(0, set_a), Commit(opens[1] + 100, set_b)])
    frames = [[row for row in result.rows if row["frame"] == index] for result in (early, late)
              for index in range(3)]
    if frames[0] != frames[3]:
        raise model.ModelError("idle apply: the first frame depends on the landing of B")
    for index, open_time in enumerate(opens):
        frame = run.frame(open_time)
        if index < 2:
            frame.alternatives.append((1, [row_record(row) for row in frames[3 + index]], 0))
        if index > 0:
            frame.alternatives.append((2, [row_record(row) for row in frames[index]], 0))

    # strip 6 with B's first pass and A's second pass
    partition = model.Partition(6)
    partition.start_frame(0, set_a, False)
    for row in rows:
        if row.stream == 6 and row.time < opens[1]:
            partition.settings = set_b
            partition.take_row(row.time, 0, (row.time - start) // 72, row.pixels, row.valid)
            if partition.waiting is not None:
                partition.waiting.settings = set_a
    partition.end_frame(opens[0] + 8 * 72)
    mixed = [item.counts for item in partition.slices]
    whole = [strip_counts(row, 6) for row in frames[0] if row["row"] >= 5]
    differ = sum(a != b for a, b in zip(mixed, whole))
    run.notes.append(f"idle apply: {differ} of strip 6's {len(whole)} rows differ with B in the first pass")
    if differ == 0:
        raise model.ModelError("idle apply: a mixed set does not show")
    return case_end(run, opens[-1] + 8 * 72 + 1000, early if frames[1] == frames[4] else None)


def case_tag_wrap(run, time):
    """Stream 6 sends row 0 of one frame and row 1 of the frame 16 admitted frames later.

    Its two rows are adjacent scene rows (13 and 14), which share clusters.
    """
    settings = settings_of(enable=1, frame_rows=2, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "tag wrap")
    levels = [[12 - stream, 5 + stream] for stream in range(STRIPS)]
    opens = [start + index * 404 for index in range(17)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = set()
        if index == 0:
            skip = {(6, 1)}
        elif index == 16:
            skip = {(6, 0)}
        elif index < 16:
            skip = {(6, 0), (6, 1)}
        case_rows(run, open_time, 2, 152, 2 * index, levels, skip,
                  pool_row_of=lambda stream, number, index=index: (13 if stream == 6 else 2 * index) + number)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)

    # strip 6 with row 0 of the first frame above row 1 of the last, in either pass
    stored = result.partitions[6].rows
    upper, lower = stored[0], stored[1]
    hits_above = model.first_pass(upper["pixels"], upper["valid"], upper["b4_before"], None, settings, 2)[0]
    upper_corrected = model.correct(upper["pixels"], upper["subs"], 2)

    def counts_of(above_hits, above_row):
        _, _, sums, counts = model.first_pass(lower["pixels"], lower["valid"], lower["b4_before"], above_hits,
                                              settings, 2)
        subs = [model.baseline_update(lower["b4_before"][unit], sums[unit], counts[unit], settings)[1]
                for unit in range(2)]
        return model.second_pass(above_row, model.correct(lower["pixels"], subs, 2), None, settings)

    whole = counts_of(None, None)
    if whole != result.partitions[6].slices[-1].counts:
        raise model.ModelError("tag wrap: strip 6's last row is not the model's")
    first_pass_only = sum(a != b for a, b in zip(counts_of(hits_above, None), whole))
    second_pass_only = sum(a != b for a, b in zip(counts_of(None, upper_corrected), whole))
    run.notes.append(f"tag wrap: a stale row above changes {first_pass_only} counts in the first pass, "
                     f"{second_pass_only} in the second")
    if not first_pass_only or not second_pass_only:
        raise model.ModelError("tag wrap: a stale row above does not show in both passes")
    return case_end(run, opens[-1] + 152 + 1000, result)


def case_single_strips(run, time):
    """Row 3 comes from stream 6 alone and row 4 from stream 1 alone, and both are late in row 5."""
    settings = settings_of(enable=1, frame_rows=6, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "single strips")
    levels = [[-8 + 2 * stream, 9 - stream] for stream in range(STRIPS)]
    first = len(run.stim)
    skip = {(stream, 3) for stream in range(STRIPS) if stream != 6}
    skip |= {(stream, 4) for stream in range(STRIPS) if stream != 1}
    late = {(1, 5): 2, (6, 5): model.SKEW_MAX}
    case_rows(run, start, 6, 152, 40, levels, skip, skew=lambda stream, number: late.get((stream, number), 0))
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)
    if [row["missing"] for row in result.rows] != [0, 0, 0, 7, 7, 0]:
        raise model.ModelError("single strips: rows 3 and 4 are not single slices")
    return case_end(run, start + 6 * 152 + 1000, result)


def case_overtaking_strip(run, time):
    """One-row frames faster than two passes, with stream 6 missing two frames and so running ahead."""
    settings = settings_of(enable=1, frame_rows=1, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x0100, shift=3, clamp=0, min_count=16)
    start = case_start(run, time, settings, "overtaking strip")
    levels = [[0, 0] for _ in range(STRIPS)]
    opens = [start + index * 80 for index in range(10)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = {(6, 0)} if index in (2, 4) else ()
        case_rows(run, open_time, 1, 80, SCENE_ROWS + index, levels, skip)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    # The row buffers reach OPEN_MARK near the end, so the last two frames may be dropped.
    case_frames(run, result, may_drop=(8, 9))
    return case_end(run, opens[-1] + 2000)


def case_late_slice(run, time):
    """Stream 6 loses row 2 of rows 152 clocks apart, so its row 1 comes out with its row 3."""
    settings = settings_of(enable=1, frame_rows=5, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "late slice")
    levels = [[6 - stream, 2 * stream - 7] for stream in range(STRIPS)]
    first = len(run.stim)
    case_rows(run, start, 5, 152, 20, levels, {(6, 2)})
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)
    if [row["missing"] for row in result.rows] != [0, 0, 1, 0, 0]:
        raise model.ModelError("late slice: only row 2 may miss strip 6")
    return case_end(run, start + 5 * 152 + 1000, result)


def case_absent_late(run, time):
    """Stream 3 loses the last row of a frame, then runs 3 clocks late through the next."""
    settings = settings_of(enable=1, frame_rows=4, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "absent late")
    levels = [[3 * stream - 10, 4 - stream] for stream in range(STRIPS)]
    opens = [start + index * 388 for index in range(3)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = {(3, 3)} if index == 0 else ()
        case_rows(run, open_time, 4, 72, 28 + 4 * index, levels, skip,
                  skew=lambda stream, number, index=index: 3 if index == 1 and stream == 3 else 0)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)
    return case_end(run, opens[-1] + 4 * 72 + 1000, result)


def case_stalled_return(run, time):
    """Stream 4 returns during an output stall, 12 admitted frames ahead of the other heads."""
    settings = settings_of(enable=1, frame_rows=1, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x0100, shift=3, clamp=0, min_count=16)
    start = case_start(run, time, settings, "stalled return")
    levels = [[0, 0] for _ in range(STRIPS)]
    opens = [start + index * 152 for index in range(16)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = {(4, 0)} if index < 12 else ()
        case_rows(run, open_time, 1, 152, SCENE_ROWS + 2 * index, levels, skip)
    run.set_ready(opens[0] - 200, 0)
    run.set_ready(opens[-1] + 300, 1)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    # The partitions fill during the stall, and the last two frames are dropped at OPEN_MARK.
    case_frames(run, result, may_drop=(14, 15))
    return case_end(run, opens[-1] + 300 + 2000)


def case_give_up(run, time):
    """Stream 1 stops after row 4 of a 20-row frame, sends the next frame whole, and stops after row 8 of the third.

    Fifteen rows follow row 4 without stream 1, so strip 1 gives row 4 up
    and discards its slice when the flush brings it. Eleven rows follow row
    8, one short of GIVE_UP_ROWS, so that slice is waited for.
    """
    settings = settings_of(enable=1, frame_rows=20, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "give up")
    levels = [[5 - 2 * stream, stream - 3] for stream in range(STRIPS)]
    stops = {0: 4, 2: 8}
    frame_time = 20 * 72 + 1000
    opens = [start + index * frame_time for index in range(3)]
    first = len(run.stim)
    for index, open_time in enumerate(opens):
        skip = {(1, number) for number in range(stops[index] + 1, 20)} if index in stops else ()
        case_rows(run, open_time, 20, 72, 4 + 20 * index, levels, skip)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)

    frames = [[row for row in result.rows if row["frame"] == index] for index in range(3)]
    expected = [[0] * 4 + [1] * 16, [0] * 20, [0] * 9 + [1] * 11]
    if [[row["missing"] for row in rows] for rows in frames] != expected:
        raise model.ModelError("give up: strip 1 is not missing from the rows after its stops")
    if [(row["frame"], row["row"], row["given_up"]) for row in result.rows if row["given_up"]] != [(0, 4, [1])]:
        raise model.ModelError("give up: only row 4 of the first frame may be given up")
    slices = {(item.frame, item.row): item.counts for item in result.partitions[1].slices}
    if not any(slices[(0, 4)]) or not any(strip_counts(frames[2][8], 1)):
        raise model.ModelError("give up: a zero-filled strip 1 would not show in rows 4 and 8")
    return case_end(run, opens[-1] + 20 * 72 + 1200, result)


def case_stalled_give_up(run, time):
    """Row 9 of a 32-row frame comes from stream 7 alone, and an output stall ends only after strip 7 could give it up.

    The stall holds the merge at row 5 while twelve rows pass without
    stream 7, so the give-up waits until the merge has chosen row 9. Row 9
    must still come out between rows 8 and 10, with zeros and
    axis_tuser[1]. Strip 7's slice comes with the flush at the frame end and
    is discarded.
    """
    settings = settings_of(enable=1, frame_rows=32, hit_threshold=64, cluster_threshold=32,
                           energy_recip=0x2000, shift=3, clamp=64, min_count=16)
    start = case_start(run, time, settings, "stalled give up")
    levels = [[3 - stream, 2 * stream - 7] for stream in range(STRIPS)]
    period = 100
    skip = {(stream, 9) for stream in range(7)} | {(7, number) for number in range(32) if number != 9}
    first = len(run.stim)
    case_rows(run, start, 32, period, 8, levels, skip)
    run.set_ready(start + 8 * period, 0)
    run.set_ready(start + 23 * period + 150, 1)
    result = model.run_top(run.stream_rows(run.stim[first:]), [Commit(0, settings)])
    case_frames(run, result)

    rows = [row for row in result.rows if row["frame"] == 0]
    if [row["row"] for row in rows] != list(range(32)):
        raise model.ModelError("stalled give up: the frame does not give rows 0 to 31 in order")
    if rows[9]["given_up"] != [7] or rows[9]["present"] or any(rows[9]["counts"]) or not rows[9]["tuser"] & 2:
        raise model.ModelError("stalled give up: row 9 is not a given-up row of zeros with axis_tuser[1]")
    slices = {(item.frame, item.row): item.counts for item in result.partitions[7].slices}
    if not any(slices[(0, 9)]):
        raise model.ModelError("stalled give up: strip 7's slice of row 9 holds no counts to discard")
    return case_end(run, start + 32 * period + 2500, result)


# OUTPUT
def run_words(run):
    header = [MAGIC, run.watchdog, 0, 0, 0, 0, run.flags, 0]
    rows = [len(run.stim)]
    for row in sorted(run.stim, key=lambda item: (item.start, item.stream)):
        mask = sum(1 << beat for beat in range(BEATS) if row.valid[beat])
        overrides = sorted(row.overrides.items())
        rows += [row.start,
                 row.stream | (int(row.sof) << 3) | (len(overrides) << 8) | (row.pool_row << 16),
                 row.pool_strip,
                 (row.offsets[0] & 0xFFFF) | ((row.offsets[1] & 0xFFFF) << 16),
                 mask & 0xFFFFFFFF,
                 mask >> 32]
        for column, value in overrides:
            rows.append((column % BEATS) | ((column // BEATS) << 6) | ((value & 0xFFFF) << 16))
    strays = getattr(run, "stray", [])
    rows.append(len(strays))
    for start, stream, length in strays:
        rows += [start, stream | (length << 8)]
    ops = [len(run.ops)]
    for op in run.ops:
        ops += list(op)
    ready = [len(run.ready)]
    for time, value in sorted(run.ready):
        ready += [time, value]
    expect = [len(run.epochs)]
    for epoch in run.epochs:
        expect.append(len(epoch))
        for frame in epoch:
            expect += [frame.flags, frame.open_time, len(frame.alternatives)]
            for label, records, flags in frame.alternatives:
                expect += [label, len(records), flags]
                for record in records:
                    expect += record
    header[2] = len(header)
    header[3] = header[2] + len(rows)
    header[4] = header[3] + len(ops)
    header[5] = header[4] + len(ready)
    return header + rows + ops + ready + expect


def write_hex(path, words, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


RUNS = [
    ("workload", run_workload),
    ("settings", run_settings),
    ("faults", run_faults),
    ("stall", run_stall),
    ("commits", run_commits),
    ("skew", run_skew),
    ("reset_core", lambda pool: reset_run(pool, "reset_core", 21, "core")),
    ("reset_apb", lambda pool: reset_run(pool, "reset_apb", 22, "apb")),
    ("reset_both", lambda pool: reset_run(pool, "reset_both", 23, "both")),
    ("transfer_apb", lambda pool: transfer_run(pool, "transfer_apb", 24, "apb", list(range(0, 12)))),
    ("transfer_core", lambda pool: transfer_run(pool, "transfer_core", 25, "core", list(range(0, 48)))),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the testbench vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    pool = make_pool()
    cases = []
    write_hex(os.path.join(args.out, POOL_FILE), pool_words(pool),
              "generated by model/gen_vectors.py: pixel pool")
    for name, builder in RUNS:
        if args.only and name not in args.only:
            continue
        run = builder(pool)
        write_hex(os.path.join(args.out, f"{name}.hex"), run_words(run),
                  f"generated by model/gen_vectors.py: run {name}")
        for note in run.notes:
            print(f"{name}: {note}")
        for case, first, last in run.cases:
            cases.append(f"{name} {first} {last} {case.replace(' ', '_')}")
    if cases and not args.only:
        with open(os.path.join(args.out, CASES_FILE), "w") as handle:
            handle.write("# run, first cycle, last cycle, case\n")
            handle.write("\n".join(cases) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
