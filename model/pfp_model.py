#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import dataclass, field, replace

# CONSTANTS
STRIPS = 8
COLUMNS = 128
BEATS = 64
ROW_PERIOD = 72
SKEW_MAX = 4
HIGH_MARK = 12
OPEN_MARK = 4
GIVE_UP_ROWS = 12
GIVE_UP_MARGIN = 2 * ROW_PERIOD
TAGS = 16
ID_VALUE = 0x50465031


class ModelError(Exception):
    pass


# FORMATS
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def recip(count):
    if not 1 <= count <= 128:
        raise ModelError(f"recip of {count}")
    return (65536 + count) // (2 * count)


# SETTINGS
@dataclass(frozen=True)
class Settings:
    enable: int = 0
    frame_rows: int = 512
    hit_threshold: int = 0x40
    cluster_threshold: int = 0x20
    energy_recip: int = 0x100
    shift: int = 3
    clamp: int = 0x80
    min_count: int = 0x10

    @staticmethod
    def from_registers(ctrl, hit, cluster, energy, filt, min_count):
        return Settings(
            enable=ctrl & 1,
            frame_rows=((ctrl >> 16) & 0x1FF) + 1,
            hit_threshold=hit & 0xFFFF,
            cluster_threshold=signed16(cluster),
            energy_recip=energy & 0xFFFF,
            shift=filt & 7,
            clamp=(filt >> 8) & 0xFF,
            min_count=min_count & 0xFF,
        )

    def registers(self):
        return {
            "CTRL": (self.enable & 1) | ((self.frame_rows - 1) << 16),
            "HIT_THRESHOLD": self.hit_threshold,
            "CLUSTER_THRESHOLD": self.cluster_threshold & 0xFFFF,
            "ENERGY_RECIP": self.energy_recip,
            "FILTER": (self.shift & 7) | (self.clamp << 8),
            "MIN_COUNT": self.min_count,
        }


RESET_SETTINGS = Settings()

REGISTERS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "COMMIT": 0x008,
    "HIT_THRESHOLD": 0x010,
    "CLUSTER_THRESHOLD": 0x014,
    "ENERGY_RECIP": 0x018,
    "FILTER": 0x01C,
    "MIN_COUNT": 0x020,
    "STATUS": 0x040,
    "FRAMES": 0x044,
    "FRAMES_CUT": 0x048,
    "FRAMES_DROPPED": 0x04C,
    "STRIPS_MISSING": 0x050,
    "ROWS_REJECTED": 0x054,
    "SEGMENTS_HELD": 0x058,
}

REGISTER_RESET = {
    "ID": ID_VALUE,
    "CTRL": 0x01FF0000,
    "COMMIT": 0,
    "HIT_THRESHOLD": 0x0040,
    "CLUSTER_THRESHOLD": 0x0020,
    "ENERGY_RECIP": 0x0100,
    "FILTER": 0x8003,
    "MIN_COUNT": 0x10,
    "STATUS": 0,
    "FRAMES": 0,
    "FRAMES_CUT": 0,
    "FRAMES_DROPPED": 0,
    "STRIPS_MISSING": 0,
    "ROWS_REJECTED": 0,
    "SEGMENTS_HELD": 0,
}

STATUS_BITS = {
    "CUT": 0,
    "DROPPED": 1,
    "SKEW": 2,
    "FORMAT": 3,
    "MISSING": 4,
    "SHORT_FRAME": 5,
    "HELD": 6,
}

COUNTERS = ["FRAMES", "FRAMES_CUT", "FRAMES_DROPPED", "STRIPS_MISSING",
            "ROWS_REJECTED", "SEGMENTS_HELD"]


# SEGMENTS
def unit_of(column, units):
    lane = column // BEATS
    beat = column % BEATS
    if units == 1:
        return 0
    if units == 2:
        return lane
    if units == 4:
        return 2 * lane + (1 if beat >= 32 else 0)
    raise ModelError(f"BASELINE_UNITS {units}")


def segment_first_columns(units):
    if units == 1:
        return [0]
    if units == 2:
        return [0, 64]
    return [0, 32, 64, 96]


# FIRST PASS
def hit_test(pixel, b4, threshold):
    return 16 * pixel - b4 > 16 * threshold


def first_pass(pixels, valid, b4, above_hits, settings, units, stale=None):
    """Hits, dilated mask, sums and counts of one strip row.

    pixels holds the 128 strip columns with invalid beats already read as 0.
    stale, when given, maps a column to the baseline that its hit test uses
    in place of the current one (only the sensitivity checks use it).
    """
    hits = [False] * COLUMNS
    for column in range(COLUMNS):
        if not valid[column % BEATS]:
            continue
        base = b4[unit_of(column, units)]
        if stale is not None and column in stale:
            base = stale[column]
        hits[column] = hit_test(pixels[column], base, settings.hit_threshold)

    mask = [False] * COLUMNS
    for column in range(COLUMNS):
        lane_first = (column // BEATS) * BEATS
        for neighbour in (column - 1, column, column + 1):
            if not lane_first <= neighbour < lane_first + BEATS:
                continue
            if hits[neighbour] or (above_hits is not None and above_hits[neighbour]):
                mask[column] = True

    sums = [0] * units
    counts = [0] * units
    for column in range(COLUMNS):
        if valid[column % BEATS] and not mask[column]:
            unit = unit_of(column, units)
            sums[unit] += pixels[column]
            counts[unit] += 1
    return hits, mask, sums, counts


# BASELINE UNIT
def row_mean(total, count):
    return saturate((total * recip(count) + 1024) >> 11, 20)


def subtrahend_of(value4):
    # (m4 + 8) >>> 4 reaches 32768 for a segment of full-scale pixels
    return min(32767, (value4 + 8) >> 4)


def baseline_update(b4, total, count, settings):
    """Returns (new b4, subtrahend, held)."""
    min_count = settings.min_count if settings.min_count else 1
    if count >= min_count:
        mean4 = row_mean(total, count)
        limit = 16 * settings.clamp
        step = max(-limit, min(limit, mean4 - b4))
        return saturate(b4 + (step >> settings.shift), 20), subtrahend_of(mean4), False
    return b4, subtrahend_of(b4), True


# SECOND PASS
def correct(pixels, subs, units):
    return [saturate(pixels[c] - subs[unit_of(c, units)], 16) for c in range(COLUMNS)]


def quantize(total, energy_recip):
    return max(0, min(255, (total * energy_recip + 32768) >> 16))


def second_pass(above, centre, below, settings):
    """Counts of the centre row; above and below are corrected rows or None."""
    counts = [0] * COLUMNS
    for column in range(COLUMNS):
        value = centre[column]
        if value < settings.cluster_threshold:
            continue
        earlier = []
        later = []
        for offset in (-1, 0, 1):
            neighbour = column + offset
            if not 0 <= neighbour < COLUMNS:
                continue
            if above is not None:
                earlier.append(above[neighbour])
            if below is not None:
                later.append(below[neighbour])
        if column - 1 >= 0:
            earlier.append(centre[column - 1])
        if column + 1 < COLUMNS:
            later.append(centre[column + 1])
        if all(value > other for other in earlier) and all(value >= other for other in later):
            counts[column] = quantize(value + sum(earlier) + sum(later), settings.energy_recip)
    return counts


# PARTITION
@dataclass
class Slice:
    frame: int
    row: int
    counts: list
    flag: bool
    ready_time: int
    partition: int


@dataclass
class StoredRow:
    frame: int
    row: int
    pixels: list
    corrected: list
    flag: bool
    settings: Settings
    end_time: int


class Partition:
    def __init__(self, index, units=2):
        self.index = index
        self.units = units
        self.b4 = [0] * units
        self.shadow = RESET_SETTINGS
        self.settings = RESET_SETTINGS
        self.previous = None
        self.waiting = None
        self.above = None
        self.cut_flag = False
        self.pass_end = 0
        self.slices = []
        self.held = []
        self.rows = []
        self.log = []

    def state(self):
        return (list(self.b4), self.settings, self.previous, self.waiting, self.above, self.cut_flag)

    def restore(self, state):
        b4, self.settings, self.previous, self.waiting, self.above, self.cut_flag = state
        self.b4 = list(b4)

    def replay(self, call):
        kind, args = call
        if kind == "sof":
            self.start_frame(*args)
        elif kind == "row":
            self.take_row(*args)
        else:
            self.end_frame(*args)

    def start_frame(self, frame, new_settings, cut):
        self.log.append(("sof", (frame, new_settings, cut)))
        if new_settings is not None:
            self.settings = new_settings
        self.cut_flag = cut

    def take_row(self, time, frame, row, pixels, valid, stale=None):
        self.log.append(("row", (time, frame, row, pixels, valid)))
        settings = self.settings
        values = [pixels[c] if valid[c % BEATS] else 0 for c in range(COLUMNS)]
        above_hits = None
        if self.previous is not None and self.previous[0] == frame and self.previous[1] == row - 1:
            above_hits = self.previous[2]
        b4_before = list(self.b4)
        hits, mask, sums, counts = first_pass(values, valid, self.b4, above_hits, settings, self.units, stale)
        subs = []
        held = 0
        for unit in range(self.units):
            new_b4, sub, was_held = baseline_update(self.b4[unit], sums[unit], counts[unit], settings)
            self.b4[unit] = new_b4
            subs.append(sub)
            held += was_held
        self.held.append((time + BEATS, frame, row, held))
        self.rows.append({
            "frame": frame, "row": row, "pixels": values, "valid": list(valid),
            "above_hits": above_hits, "b4_before": b4_before, "b4_after": list(self.b4),
            "sums": sums, "counts": counts, "subs": subs, "held": held, "settings": settings,
        })
        self.previous = (frame, row, hits)
        corrected = correct(values, subs, self.units)
        malformed = not all(valid)
        stored = StoredRow(frame, row, values, corrected,
                           malformed or (row == 0 and self.cut_flag), settings, time + BEATS)
        start = self._start_pass(stored.end_time)
        if self.waiting is not None:
            self._emit(stored, start)
        self.waiting = stored

    def end_frame(self, time):
        self.log.append(("eof", (time,)))
        if self.waiting is not None:
            self._emit(None, self._start_pass(time))

    def _start_pass(self, time):
        # Passes take BEATS clocks each, in order, so the flush pass at the end
        # of a frame delays the load-only pass and the first rows of the next.
        start = max(time, self.pass_end)
        self.pass_end = start + BEATS
        return start

    def _emit(self, incoming, time):
        centre = self.waiting
        above = None
        if self.above is not None and self.above.frame == centre.frame and self.above.row == centre.row - 1:
            above = self.above.corrected
        below = None
        if incoming is not None and incoming.frame == centre.frame and incoming.row == centre.row + 1:
            below = incoming.corrected
        counts = second_pass(above, centre.corrected, below, centre.settings)
        self.slices.append(Slice(centre.frame, centre.row, counts, centre.flag, time, self.index))
        self.above = centre
        self.waiting = None


# FRAME CONTROL
@dataclass
class StreamRow:
    time: int
    stream: int
    sof: bool
    pixels: list
    valid: list = field(default_factory=lambda: [True] * BEATS)


@dataclass
class Commit:
    time: int
    settings: Settings


@dataclass
class FrameRecord:
    index: int
    open_time: int
    admitted: bool
    settings: Settings
    applied: bool
    rows_seen: int = 0
    cut_at: int = None
    short: bool = False
    forwarded: list = field(default_factory=list)


class Events:
    def __init__(self):
        self.items = []

    def add(self, time, name, amount=1):
        self.items.append((time, name, amount))

    def totals(self, start=None, end=None):
        result = {name: 0 for name in COUNTERS}
        status = 0
        for time, name, amount in self.items:
            if start is not None and time < start:
                continue
            if end is not None and time >= end:
                continue
            if name in result:
                result[name] = min(0xFFFF, result[name] + amount)
            else:
                status |= 1 << STATUS_BITS[name]
        result["STATUS"] = status
        return result


class FrameControl:
    """Row windows, frame numbering, format checks and admission."""

    def __init__(self, partitions, events, commits, admission=None):
        self.partitions = partitions
        self.events = events
        self.commits = sorted(commits, key=lambda commit: commit.time)
        self.admission = admission or (lambda frame, row, time: True)
        self.active = RESET_SETTINGS
        self.pending_apply = None
        self.commit_index = 0
        self.window = None
        self.last_open = None
        self.frame = None
        self.frame_count = 0
        self.cut_pending = False
        self.last_sol = [None] * STRIPS
        self.frames = []
        self.windows = []
        self.ends = []

    def _load_commits(self, time):
        while self.commit_index < len(self.commits) and self.commits[self.commit_index].time <= time:
            self.pending_apply = self.commits[self.commit_index].settings
            self.commit_index += 1

    def _close_window(self):
        window = self.window
        self.window = None
        frame = self.frame
        if frame is None:
            return
        frame.rows_seen += 1
        if frame.admitted and frame.cut_at is None:
            if self.admission(frame.index, window["row"], window["open"]):
                frame.forwarded.append(window["row"])
                joins = {stream: row.time for stream, row in window["members"]}
                self.windows.append({"open": window["open"], "frame": frame.index, "row": window["row"],
                                     "joins": joins, "settled": max(joins.values()) + SKEW_MAX + 1})
                for stream, row in window["members"]:
                    self.partitions[stream].take_row(row.time, frame.index, window["row"], row.pixels, row.valid)
            else:
                frame.cut_at = window["row"]
                self.events.add(window["open"], "FRAMES_CUT")
                self.events.add(window["open"], "CUT")
                self.cut_pending = True
                self.ends.append(window["open"])
                for partition in self.partitions:
                    partition.end_frame(window["open"])
        if frame.rows_seen >= frame.settings.frame_rows:
            self._end_frame(window["open"] + SKEW_MAX + 1)

    def _end_frame(self, time):
        frame = self.frame
        if frame.admitted and frame.cut_at is None:
            self.ends.append(time)
            for partition in self.partitions:
                partition.end_frame(time)
        self.frame = None

    def _open_frame(self, time):
        if self.frame is not None:
            self.frame.short = True
            self.events.add(time, "SHORT_FRAME")
            self._end_frame(time)
        self._load_commits(time)
        new_settings = self.pending_apply
        if new_settings is not None:
            self.active = new_settings
        admitted = bool(self.active.enable) and self.admission(self.frame_count, None, time)
        frame = FrameRecord(self.frame_count, time, admitted, self.active, False)
        self.frame_count += 1
        if admitted:
            frame.applied = new_settings is not None
            self.pending_apply = None
            self.events.add(time, "FRAMES")
            for partition in self.partitions:
                partition.start_frame(frame.index, new_settings, self.cut_pending)
            self.cut_pending = False
        else:
            self.events.add(time, "FRAMES_DROPPED")
            self.events.add(time, "DROPPED")
        self.frame = frame
        self.frames.append(frame)

    def _reject(self, time, kind):
        self.events.add(time, "ROWS_REJECTED")
        self.events.add(time, kind)

    def feed(self, rows):
        for row in sorted(rows, key=lambda item: (item.time, item.stream)):
            time = row.time
            if self.window is not None and time > self.window["open"] + SKEW_MAX:
                self._close_window()

            previous = self.last_sol[row.stream]
            self.last_sol[row.stream] = time
            if previous is not None and time - previous < ROW_PERIOD:
                self._reject(time, "FORMAT")
                continue

            if self.window is not None:
                if row.sof != self.window["sof"]:
                    self._reject(time, "FORMAT")
                    continue
                self.window["members"].append((row.stream, row))
                continue

            if self.last_open is not None and SKEW_MAX < time - self.last_open < ROW_PERIOD - SKEW_MAX:
                self._reject(time, "SKEW")
                continue

            if row.sof:
                self._open_frame(time)
                number = 0
            else:
                if self.frame is None:
                    self._reject(time, "FORMAT")
                    continue
                number = self.frame.rows_seen
            self.last_open = time
            self.window = {"open": time, "sof": row.sof, "row": number, "members": [(row.stream, row)]}

    def finish(self):
        if self.window is not None:
            self._close_window()


# MERGE
def give_up_candidates(windows, ends):
    """Rows that a strip may give up, as {(frame, row): {strip: (ready, reset)}}.

    The count of a strip starts at its own forwarded row and grows by one
    for every later admitted window of the frame without the stream. Once it
    reaches GIVE_UP_ROWS, the strip's row may be given up from the clock on
    which that window settles (ready) until the stream's next row or the
    frame end resets the count (reset, None when nothing does). Times are
    those of the stream rows, on which a window settles SKEW_MAX + 1 clocks
    after its last stream joined and a frame closes SKEW_MAX + 1 clocks
    after its last window opened.
    """
    events = sorted([(time, 0, None) for time in ends] + [(window["open"], 1, window) for window in windows],
                    key=lambda event: event[:2])
    last = [None] * STRIPS
    missed = [0] * STRIPS
    waiting = {}
    found = {}

    def reset(strip, time):
        if strip in waiting:
            key, ready = waiting.pop(strip)
            found.setdefault(key, {})[strip] = (ready, time)

    for time, kind, window in events:
        for strip in range(STRIPS):
            if window is None:
                reset(strip, time)
                last[strip] = None
            elif strip in window["joins"]:
                reset(strip, window["joins"][strip])
                last[strip] = (window["frame"], window["row"])
                missed[strip] = 0
            elif last[strip] is not None:
                missed[strip] += 1
                if missed[strip] == GIVE_UP_ROWS:
                    waiting[strip] = (last[strip], window["settled"])
    for strip in list(waiting):
        reset(strip, None)
    return found


def merge(partitions, events, frame_order, windows=(), ends=()):
    """Output rows in the order the merge sends them, with zero fill and tuser.

    Each row that some partition stored gives exactly one output row. A
    strip reads as zero when its partition stored no slice of the row, or
    when the strip gave the row up. Otherwise the merge waits for a late
    slice however long its partition takes. A row is sent once its last
    slice is ready, or its strips have given it up, and the previous row
    has left. A strip gives a row up only once the previous row has left.
    Output stalls are not modelled, so a give-up that the send times decide
    is taken only when it falls clear of the reset.
    """
    held_by_row = {}
    for partition in partitions:
        for time, frame, row, count in partition.held:
            held_by_row[(frame, row)] = held_by_row.get((frame, row), 0) + count
    by_key = {}
    for partition in partitions:
        for item in partition.slices:
            by_key.setdefault((frame_order[item.frame], item.row), {})[partition.index] = item
    candidates = give_up_candidates(windows, ends)
    names = {(frame_order[frame], row): (frame, row) for frame, row in candidates}
    for key, taken in by_key.items():
        item = next(iter(taken.values()))
        names[key] = (item.frame, item.row)

    output = []
    idle_from = 0
    owed_until = [0] * STRIPS    # slice given up earlier has been discarded
    for key in sorted(names):
        frame, row = names[key]
        slices = by_key.get(key, {})
        taken = dict(slices)
        given_up = []
        start = idle_from
        for strip, (ready, reset) in sorted(candidates.get((frame, row), {}).items()):
            item = slices.get(strip)
            deadline = min([time for time in (reset, item.ready_time if item else None) if time is not None],
                           default=None)
            # The strip gives the row up only once the merge has chosen it.
            give_time = max(ready, idle_from, owed_until[strip])
            # A give-up on the clock of the frame end is taken by the top but
            # not by the speed grade, whose frame end reaches the merge a
            # clock earlier, so the model refuses the tie.
            if deadline is not None:
                close = 0 if give_time == ready else GIVE_UP_MARGIN
                if abs(give_time - deadline) <= close:
                    raise ModelError(f"give-up of frame {frame} row {row} in strip {strip} at {give_time} "
                                     f"is too close to its reset at {deadline}")
                if give_time > deadline:
                    continue
            taken.pop(strip, None)
            given_up.append(strip)
            start = max(start, give_time)
            owed_until[strip] = item.ready_time + BEATS if item else float("inf")
        if not taken and not given_up:
            continue
        start = max([start] + [item.ready_time for item in taken.values()])
        idle_from = start + BEATS
        counts = [0] * (STRIPS * COLUMNS)
        flag = False
        for index, item in taken.items():
            counts[index * COLUMNS:(index + 1) * COLUMNS] = item.counts
            flag = flag or item.flag
        missing = STRIPS - len(taken)
        if missing:
            events.add(start, "STRIPS_MISSING", missing)
            events.add(start, "MISSING")
        output.append({
            "frame": frame,
            "row": row,
            "counts": counts,
            "tuser": (1 if row == 0 else 0) | (2 if (missing or flag) else 0),
            "missing": missing,
            "present": sorted(taken),
            "given_up": given_up,
            "held": held_by_row.get((frame, row), 0),
            "time": start,
        })
    return output


# TOP
class Result:
    def __init__(self, rows, frames, events, partitions):
        self.rows = rows
        self.frames = frames
        self.events = events
        self.partitions = partitions

    def counters(self, start=None, end=None):
        return self.events.totals(start, end)


def run_top(stream_rows, commits=(), units=2, admission=None, start_settings=None, start_b4=None):
    """Runs the top from reset (or from the given core state) over one epoch."""
    events = Events()
    partitions = [Partition(index, units) for index in range(STRIPS)]
    if start_settings is not None:
        for partition in partitions:
            partition.settings = start_settings
    if start_b4 is not None:
        for partition, b4 in zip(partitions, start_b4):
            partition.b4 = list(b4)
    control = FrameControl(partitions, events, list(commits), admission)
    if start_settings is not None:
        control.active = start_settings
    control.feed(stream_rows)
    control.finish()
    for partition in partitions:
        for time, frame, row, count in partition.held:
            if count:
                events.add(time, "SEGMENTS_HELD", count)
                events.add(time, "HELD")
    order = {frame.index: frame.index for frame in control.frames}
    rows = merge(partitions, events, order, control.windows, control.ends)
    return Result(rows, control.frames, events, partitions)


# COMMAND LINE
def load_stimulus(path):
    with open(path) as handle:
        data = json.load(handle)
    rows = []
    for item in data["rows"]:
        pixels = [int(v) for v in item["pixels"]]
        valid = item.get("valid", [True] * BEATS)
        rows.append(StreamRow(item["time"], item["stream"], bool(item.get("sof", False)), pixels, valid))
    commits = []
    for item in data.get("commits", []):
        commits.append(Commit(item["time"], Settings(**item["settings"])))
    return rows, commits, data.get("units", 2)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Augite-PFP reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run", help="run a JSON stimulus and print the output rows")
    run.add_argument("stimulus")
    run.add_argument("--units", type=int, choices=(1, 2, 4))
    window = sub.add_parser("window", help="counts of the centre row of a 3-row case")
    window.add_argument("case")
    recip_cmd = sub.add_parser("recip", help="print recip(n)")
    recip_cmd.add_argument("count", type=int)
    args = parser.parse_args(argv)

    if args.command == "recip":
        print(recip(args.count))
        return 0

    if args.command == "window":
        with open(args.case) as handle:
            case = json.load(handle)
        settings = Settings(**case.get("settings", {}))
        counts = second_pass(case.get("above"), case["centre"], case.get("below"), settings)
        print(json.dumps({"counts": counts}))
        return 0

    rows, commits, units = load_stimulus(args.stimulus)
    if args.units:
        units = args.units
    result = run_top(rows, commits, units)
    out = {
        "rows": [{key: row[key] for key in ("frame", "row", "tuser", "missing", "held", "counts")}
                 for row in result.rows],
        "counters": result.counters(),
    }
    json.dump(out, sys.stdout)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
