import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get("PFP_MODEL_DIR", HERE))

import pfp_model as model  # noqa: E402
from pfp_model import Settings, StreamRow  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")


def flat_row(value=0):
    return [value] * model.COLUMNS


# RECIPROCAL AND MEAN
def test_recip_table():
    assert model.recip(1) == 32768
    assert model.recip(2) == 16384
    assert model.recip(3) == 10923
    assert model.recip(100) == 328
    assert model.recip(128) == 256


def test_mean_rounds_half_up_and_floors_negative():
    assert model.row_mean(100, 3) == 533
    assert model.row_mean(-100, 3) == -533
    assert model.row_mean(16, 1) == 256
    assert model.row_mean(1, 2) == 8


def test_mean_saturates_to_20_bits():
    assert model.row_mean(3 * 32767, 3) == 524287
    assert model.row_mean(-3 * 32768, 3) == -524288


# DRIFT FILTER
def test_clamp_and_shift():
    settings = Settings(clamp=10, shift=0, min_count=1)
    assert model.baseline_update(0, 5000, 1, settings)[0] == 160
    assert model.baseline_update(0, -5000, 1, settings)[0] == -160
    settings = Settings(clamp=10, shift=3, min_count=1)
    assert model.baseline_update(0, 5000, 1, settings)[0] == 20


def test_shift_rounds_toward_minus_infinity():
    settings = Settings(clamp=255, shift=3, min_count=1)
    mean4 = model.row_mean(-1, 16)
    assert mean4 == -1
    assert model.baseline_update(0, -1, 16, settings)[0] == -1


def test_hold_below_min_count():
    settings = Settings(min_count=16)
    b4, sub, held = model.baseline_update(1000, 0, 15, settings)
    assert (b4, sub, held) == (1000, 63, True)
    b4, sub, held = model.baseline_update(1000, 16 * 100, 16, settings)
    assert held is False and sub == 100


def test_min_count_zero_reads_as_one():
    settings = Settings(min_count=0)
    assert model.baseline_update(48, 0, 0, settings)[2] is True
    assert model.baseline_update(48, 5, 1, settings)[2] is False


def test_subtrahend_rounding():
    assert model.subtrahend_of(24) == 2
    assert model.subtrahend_of(23) == 1
    assert model.subtrahend_of(-8) == 0
    assert model.subtrahend_of(-9) == -1


def test_subtrahend_clamps_at_full_scale():
    assert model.subtrahend_of(524280) == 32767
    assert model.subtrahend_of(524287) == 32767
    assert model.subtrahend_of(-524288) == -32768


# FIRST PASS
def test_hit_test_is_strict():
    assert not model.hit_test(65, 16, 64)
    assert model.hit_test(65, 15, 64)


def test_dilation_stays_in_the_group_and_reaches_the_row_below():
    settings = Settings(hit_threshold=64)
    pixels = flat_row()
    pixels[63] = 500
    valid = [True] * model.BEATS
    hits, mask, sums, counts = model.first_pass(pixels, valid, [0, 0], None, settings, 2)
    assert hits[63] and not hits[64]
    assert mask[62] and mask[63] and not mask[64]
    assert counts == [62, 64]
    hits2, mask2, sums2, counts2 = model.first_pass(flat_row(), valid, [0, 0], hits, settings, 2)
    assert mask2[62] and mask2[63] and not mask2[61] and not mask2[64]
    assert counts2 == [62, 64]


def test_invalid_beat_reads_zero_and_is_excluded():
    settings = Settings(hit_threshold=64)
    pixels = flat_row(10)
    valid = [True] * model.BEATS
    valid[5] = False
    pixels[5] = 0
    pixels[69] = 0
    hits, mask, sums, counts = model.first_pass(pixels, valid, [0, 0], None, settings, 2)
    assert counts == [63, 63]
    assert sums == [630, 630]


def test_segments_of_one_and_four_units():
    assert [model.unit_of(c, 1) for c in (0, 63, 64, 127)] == [0, 0, 0, 0]
    assert [model.unit_of(c, 4) for c in (0, 31, 32, 63, 64, 95, 96, 127)] == [0, 0, 1, 1, 2, 2, 3, 3]
    settings = Settings(hit_threshold=200)
    pixels = [c for c in range(128)]
    hits, mask, sums, counts = model.first_pass(pixels, [True] * 64, [0] * 4, None, settings, 4)
    assert counts == [32, 32, 32, 32]
    assert sums[0] == sum(range(32)) and sums[3] == sum(range(96, 128))


# SECOND PASS
def test_hand_computed_cluster_case():
    with open(os.path.join(CASES, "cluster_3x3.json")) as handle:
        case = json.load(handle)
    settings = Settings(**case["settings"])
    counts = model.second_pass(case["above"], case["centre"], case["below"], settings)
    expected = {int(column): count for column, count in case["expected"].items()}
    assert {c: v for c, v in enumerate(counts) if v} == expected


def test_tie_rule_in_raster_order():
    settings = Settings(cluster_threshold=10, energy_recip=0xFFFF)
    centre = flat_row()
    centre[20] = 50
    centre[21] = 50
    counts = model.second_pass(None, centre, None, settings)
    assert counts[20] == 100 and counts[21] == 0
    above = flat_row()
    below = flat_row()
    above[40] = 70
    centre[40] = 70
    assert model.second_pass(None, above, centre, settings)[40] == 140
    assert model.second_pass(above, centre, below, settings)[40] == 0


def test_absent_rows_and_strip_edges():
    settings = Settings(cluster_threshold=10, energy_recip=0xFFFF)
    centre = flat_row()
    centre[0] = 40
    centre[127] = 40
    below = flat_row()
    below[0] = 100
    assert model.second_pass(None, centre, None, settings)[0] == 40
    assert model.second_pass(None, centre, below, settings)[0] == 0
    assert model.second_pass(None, centre, None, settings)[127] == 40
    far = flat_row()
    far[127] = 100
    assert model.second_pass(far, centre, far, settings)[0] == 40


def test_group_edge_is_inside_the_window():
    settings = Settings(cluster_threshold=10, energy_recip=0xFFFF)
    centre = flat_row()
    centre[63] = 30
    centre[64] = 40
    counts = model.second_pass(None, centre, None, settings)
    assert counts[63] == 0 and counts[64] == 70


def test_cluster_threshold_is_signed():
    settings = Settings(cluster_threshold=-20, energy_recip=0xFFFF)
    centre = flat_row(-100)
    centre[7] = -10
    counts = model.second_pass(None, centre, None, settings)
    assert counts[7] == 0
    assert Settings.from_registers(1, 64, 0xFFEC, 0x100, 0x8003, 16).cluster_threshold == -20


def test_quantizer_rounding_and_saturation():
    assert model.quantize(1, 32768) == 1
    assert model.quantize(1, 32767) == 0
    assert model.quantize(3, 0x5555) == 1
    assert model.quantize(1000, 0xFFFF) == 255
    assert model.quantize(-500, 0x1000) == 0


def test_correction_saturates():
    subs = [-20000, 20000]
    pixels = flat_row()
    pixels[5] = 20000
    pixels[70] = -20000
    corrected = model.correct(pixels, subs, 2)
    assert corrected[5] == 32767 and corrected[70] == -32768
    assert corrected[6] == 20000 and corrected[71] == -20000


# FRAME CONTROL AND MERGE
def plain_frame(start, rows, skews=None, skip=None, value=0):
    items = []
    for row in range(rows):
        for stream in range(model.STRIPS):
            if skip and (stream, row) in skip:
                continue
            skew = skews[stream] if skews else 0
            pixels = flat_row(value)
            pixels[10 + 3 * row] = 300
            items.append(StreamRow(start + row * 72 + skew, stream, row == 0, pixels))
    return items


ENABLED = Settings(enable=1, frame_rows=4, cluster_threshold=20, energy_recip=0x1000, clamp=0)


def test_merge_zero_fills_a_missing_row_and_flags_it():
    skews = [0] + [4] * 7
    rows = plain_frame(100, 4, skews, skip={(0, 2)})
    result = model.run_top(rows, [model.Commit(0, ENABLED)])
    assert [(r["row"], r["missing"]) for r in result.rows] == [(0, 0), (1, 0), (2, 1), (3, 0)]
    row2 = result.rows[2]
    assert row2["tuser"] == 2
    assert all(count == 0 for count in row2["counts"][0:128])
    assert any(row2["counts"][128:256])
    assert result.counters()["STRIPS_MISSING"] == 1


def test_dead_stream_is_zero_filled_from_its_first_lost_row():
    # the last row before the stream dies comes with the flush, and is waited for
    settings = Settings(enable=1, frame_rows=8, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    skip = {(3, row) for row in range(2, 8)}
    result = model.run_top(plain_frame(100, 8, skip=skip), [model.Commit(0, settings)])
    assert [r["missing"] for r in result.rows] == [0, 0, 1, 1, 1, 1, 1, 1]
    short = model.run_top(plain_frame(100, 4, skip={(3, 2), (3, 3)}), [model.Commit(0, ENABLED)])
    assert [r["missing"] for r in short.rows] == [0, 0, 1, 1]


def test_a_slice_held_back_by_lost_rows_is_waited_for():
    # Stream 6 dies after row 2 and stream 1 after row 4, so their last rows
    # come with the flush pass, more than a row period after the other slices.
    settings = Settings(enable=1, frame_rows=8, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    skip = {(6, row) for row in range(3, 8)} | {(1, row) for row in range(5, 8)}
    result = model.run_top(plain_frame(100, 8, skip=skip), [model.Commit(0, settings)])
    ready = {(p.index, item.row): item.ready_time for p in result.partitions for item in p.slices}
    first = min(time for (strip, row), time in ready.items() if row == 4)
    assert ready[(1, 4)] - first > model.ROW_PERIOD + model.SKEW_MAX
    row4 = result.rows[4]
    assert row4["present"] == [0, 1, 2, 3, 4, 5, 7]
    assert any(row4["counts"][128:256])
    assert [r["missing"] for r in result.rows] == [0, 0, 0, 1, 1, 2, 2, 2]
    assert result.counters()["STRIPS_MISSING"] == 8


def test_a_stopped_stream_is_given_up_after_twelve_rows():
    # Stream 1 stops after row 4 of a 20-row frame, and after row 6 of the
    # next, which leaves 15 and then 13 rows without it. Stream 2 stops after
    # row 8, one row short.
    settings = Settings(enable=1, frame_rows=20, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    skip = {(1, row) for row in range(5, 20)} | {(2, row) for row in range(9, 20)}
    second = {(1, row) for row in range(7, 20)}
    rows = plain_frame(100, 20, skip=skip) + plain_frame(100 + 25 * 72, 20, skip=second)
    result = model.run_top(rows, [model.Commit(0, settings)])
    first = result.rows[:20]
    assert [r["missing"] for r in first] == [0] * 4 + [1] * 5 + [2] * 11
    given = [(r["frame"], r["row"], r["given_up"]) for r in result.rows if r["given_up"]]
    assert given == [(0, 4, [1]), (1, 6, [1])]
    assert not any(first[4]["counts"][128:256])
    assert any(first[8]["counts"][256:384])
    assert first[4]["tuser"] == 2 and first[4]["present"] == [0, 2, 3, 4, 5, 6, 7]

    # the slice still comes with the flush, and is discarded
    slices = {(item.frame, item.row) for item in result.partitions[1].slices}
    assert {(0, 4), (1, 6)} <= slices
    ready = {(item.frame, item.row): item.ready_time for item in result.partitions[1].slices}
    assert first[4]["time"] < ready[(0, 4)]
    assert result.rows[20]["present"] == list(range(model.STRIPS))
    assert result.counters()["STRIPS_MISSING"] == (5 + 2 * 11) + (1 + 13)


def test_give_up_counts_rejected_rows_and_needs_a_pending_row_of_the_frame():
    settings = Settings(enable=1, frame_rows=16, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    # rows rejected for skew are rows without the stream
    rows = plain_frame(100, 16)
    rows = [r for r in rows if not (r.stream == 3 and r.time >= 100 + 3 * 72)]
    rows += [StreamRow(100 + row * 72 + 20, 3, False, flat_row()) for row in range(3, 16)]
    rows += plain_frame(100 + 17 * 72, 16, skip={(3, row) for row in range(16)})
    result = model.run_top(rows, [model.Commit(0, settings)])
    assert result.counters()["ROWS_REJECTED"] == 13
    assert [r["missing"] for r in result.rows[:16]] == [0, 0, 1] + [1] * 13
    # the frame end resets the count, and the next frame has no row of stream 3
    assert [(r["frame"], r["row"]) for r in result.rows if r["given_up"]] == [(0, 2)]

    # a stream absent for a whole frame has nothing pending there
    skip = {(5, row) for row in range(16)}
    result = model.run_top(plain_frame(100, 4) + plain_frame(100 + 6 * 72, 16, skip=skip),
                           [model.Commit(0, settings)])
    assert not any(r["given_up"] for r in result.rows)


def test_give_up_racing_the_frame_end_is_refused():
    # 12 rows after row 7 close the frame, and the last window settles on the
    # clock of the frame end
    settings = Settings(enable=1, frame_rows=20, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    rows = plain_frame(100, 20, skip={(1, row) for row in range(8, 20)})
    try:
        model.run_top(rows, [model.Commit(0, settings)])
    except model.ModelError as error:
        assert "too close" in str(error)
    else:
        raise AssertionError("a give-up on the clock of the frame end was not refused")
    # one clock of skew in the last window settles it after the frame end
    skews = [0] * 7 + [1]
    late = [r for r in rows if r.time < 100 + 19 * 72]
    late += [r for r in plain_frame(100, 20, skews=skews) if r.time >= 100 + 19 * 72 and r.stream != 1]
    result = model.run_top(late, [model.Commit(0, settings)])
    assert not any(r["given_up"] for r in result.rows)
    assert 1 in result.rows[7]["present"]


def test_rows_of_single_strips_come_out_in_order():
    settings = Settings(enable=1, frame_rows=6, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    skip = {(stream, 3) for stream in range(model.STRIPS) if stream != 6}
    skip |= {(stream, 4) for stream in range(model.STRIPS) if stream != 1}
    result = model.run_top(plain_frame(100, 6, skip=skip), [model.Commit(0, settings)])
    assert [(r["row"], r["present"]) for r in result.rows[3:5]] == [(3, [6]), (4, [1])]
    assert [r["missing"] for r in result.rows] == [0, 0, 0, 7, 7, 0]


def test_row_above_needs_the_same_frame_across_a_tag_wrap():
    settings = Settings(enable=1, frame_rows=2, cluster_threshold=20, energy_recip=0x1000, clamp=0)
    rows = []
    for frame in range(17):
        for row in range(2):
            for stream in range(model.STRIPS):
                if stream == 6 and not (frame, row) in ((0, 0), (16, 1)):
                    continue
                pixels = flat_row()
                pixels[40] = 300
                rows.append(StreamRow(100 + frame * 404 + row * 152, stream, row == 0, pixels))
    result = model.run_top(rows, [model.Commit(0, settings)])
    stored = result.partitions[6].rows
    assert [(r["frame"], r["row"]) for r in stored] == [(0, 0), (16, 1)]
    assert stored[1]["above_hits"] is None
    last = result.rows[-1]
    assert last["present"] == list(range(model.STRIPS))
    # alone in its window, the pixel is a maximum with no row above
    assert last["counts"][6 * 128 + 40] == model.quantize(300, settings.energy_recip)


def test_frame_control_errors_and_short_frame():
    rows = plain_frame(100, 4)
    rows = [r for r in rows if not (r.stream == 6 and r.time in (100 + 72, 100 + 3 * 72))]
    rows.append(StreamRow(100 + 72 + 9, 6, False, flat_row()))
    rows += [StreamRow(100 + 4 * 72, stream, False, flat_row()) for stream in range(model.STRIPS)]
    result = model.run_top(rows, [model.Commit(0, ENABLED)])
    counters = result.counters()
    # late row 1 of stream 6 (skew), its row 2 too soon after it, and a fifth row after the frame
    assert counters["ROWS_REJECTED"] == 1 + 1 + 8
    assert counters["STATUS"] & (1 << model.STATUS_BITS["SKEW"])
    assert counters["STATUS"] & (1 << model.STATUS_BITS["FORMAT"])
    late = model.run_top(plain_frame(100, 3) + plain_frame(100 + 3 * 72, 4), [model.Commit(0, ENABLED)])
    assert late.counters()["STATUS"] & (1 << model.STATUS_BITS["SHORT_FRAME"])
    assert [r["row"] for r in late.rows] == [0, 1, 2, 0, 1, 2, 3]


def test_disabled_frames_are_dropped_and_counted():
    result = model.run_top(plain_frame(100, 4))
    assert result.rows == []
    assert result.counters()["FRAMES_DROPPED"] == 1


def test_cut_flags_the_next_frame():
    def refuse(frame, row, time):
        return not (frame == 0 and row == 2)
    rows = plain_frame(100, 4) + plain_frame(100 + 4 * 72, 4)
    result = model.run_top(rows, [model.Commit(0, ENABLED)], admission=refuse)
    assert [(r["frame"], r["row"], r["tuser"]) for r in result.rows] == [
        (0, 0, 1), (0, 1, 0), (1, 0, 3), (1, 1, 0), (1, 2, 0), (1, 3, 0)]
    assert result.counters()["FRAMES_CUT"] == 1
