import random

from model.centroid import (MOMENT_MAX, RECIPROCAL_BITS, RECIPROCAL_ENTRIES, RECIPROCAL_TABLE,
                            WEIGHT_SUM_MAX, cluster_frame, offset_exact, offset_reciprocal,
                            piece_centroid)
from model.formats import HYBRID_STRIPS, SECTOR_SPAN


def mismatches(table):
    count = 0
    for weight_sum in range(1, WEIGHT_SUM_MAX + 1):
        shift = weight_sum.bit_length() + 17
        entry = table[weight_sum]
        for moment in range(MOMENT_MAX + 1):
            numerator = 32 * moment + weight_sum
            if numerator * entry >> shift != offset_exact(moment, weight_sum):
                count += 1
    return count


def test_reciprocal_table_is_exact_for_every_weight_and_moment():
    assert mismatches(RECIPROCAL_TABLE) == 0
    for weight_sum in range(1, WEIGHT_SUM_MAX + 1):
        assert offset_reciprocal(MOMENT_MAX, weight_sum) == offset_exact(MOMENT_MAX, weight_sum)


def test_reciprocal_check_catches_a_rounded_down_table():
    truncated = [0] + [(1 << weight_sum.bit_length() + 16) // weight_sum
                       for weight_sum in range(1, RECIPROCAL_ENTRIES)]
    assert mismatches(truncated) > 0


def test_reciprocal_entries_fit_the_table():
    assert len(RECIPROCAL_TABLE) == RECIPROCAL_ENTRIES
    assert max(RECIPROCAL_TABLE) < 1 << RECIPROCAL_BITS
    assert min(RECIPROCAL_TABLE[1:]) > 1 << 16
    assert 32 * MOMENT_MAX + WEIGHT_SUM_MAX < 1 << 16


def test_rounding_half_up():
    assert offset_exact(1, 2) == 8
    assert offset_exact(1, 32) == 1  # 0.5 rounds up
    assert offset_exact(1, 33) == 0


def test_negative_pulse_heights_at_the_low_hybrid_edge():
    # strip 0 at +20 and strip 1 at -8 would give -11 without clamping
    cluster = piece_centroid(0, [20, -8])
    assert cluster.position == 0
    cluster = piece_centroid(0, [-8, 20])
    assert cluster.position == 16


def test_negative_pulse_heights_at_the_high_hybrid_edge():
    cluster = piece_centroid(HYBRID_STRIPS - 2, [-30, 90])
    assert cluster.position == SECTOR_SPAN - 16
    cluster = piece_centroid(HYBRID_STRIPS - 1, [-5])
    assert cluster.position == SECTOR_SPAN - 16


def test_zero_sum_runs_take_the_centre_strip():
    assert piece_centroid(10, [-10, 10, 0]).position == 160 + 16  # clamped weights sum to 10
    assert piece_centroid(10, [-5, 0, -3]).position == 160 + 16
    assert piece_centroid(10, [0, 0]).position == 160
    assert piece_centroid(10, [-1, -1, -1, -1]).position == 160 + 16
    assert piece_centroid(10, [0] * 6).position == 160 + 32


def test_centroid_stays_inside_the_piece():
    rng = random.Random(7)
    for _ in range(20000):
        strips = rng.randint(1, 6)
        first = rng.randint(0, HYBRID_STRIPS - strips)
        pulses = [rng.randint(-128, 127) for _ in range(strips)]
        cluster = piece_centroid(first, pulses)
        assert 16 * first <= cluster.position <= 16 * (first + strips - 1)
        assert 0 <= cluster.position < SECTOR_SPAN
        assert cluster.long_flag == (strips >= 4)


def test_runs_are_cut_into_six_strip_pieces():
    hits = [(strip, 50) for strip in range(100, 113)]
    clusters, truncated = cluster_frame(hits, 16)
    assert [(cluster.first_strip, cluster.strips) for cluster in clusters] == [
        (100, 6), (106, 6), (112, 1)]
    assert [cluster.long_flag for cluster in clusters] == [True, True, False]
    assert not truncated


def test_chip_edge_runs_are_stitched():
    hits = [(126, 10), (127, 60), (128, 60), (129, 10)]
    clusters, _ = cluster_frame(hits, 16)
    assert len(clusters) == 1
    assert clusters[0].position == 16 * 126 + 24


def test_cluster_maximum_truncates():
    hits = [(4 * index + 1, 40) for index in range(20)]
    clusters, truncated = cluster_frame(hits, 16)
    assert len(clusters) == 16 and truncated
    clusters, truncated = cluster_frame(hits, 20)
    assert len(clusters) == 20 and not truncated
    clusters, truncated = cluster_frame(hits, 0)
    assert clusters == [] and truncated
