from model.formats import ORIGIN_LEFT, ORIGIN_OWN, ORIGIN_RIGHT, SECTOR_SPAN, record
from model.matcher import match_frame
from model.pipeline import run
from model.settings import Settings

from .helpers import peak, period


def own(*positions):
    return [record(ORIGIN_OWN, False, position) for position in positions]


def test_straight_track_gives_one_tracklet():
    settings = Settings()
    layers = [own(4000), own(4015 + 80), own(4032 - 80), own(4048)]
    tracklets, cycles = match_frame(layers, settings)
    assert len(tracklets) == 1
    tracklet = tracklets[0]
    assert (tracklet.x0, tracklet.slope, tracklet.y) == (4000, 48, 40)
    # frame, one x0, one scanned x3 and one (u, v) pair
    assert cycles == 4 + 5 + 7 + 1


def test_only_own_x0_starts_a_tracklet():
    settings = Settings()
    copy = record(ORIGIN_LEFT, False, SECTOR_SPAN - 40)
    layers = [[copy], own(10), own(0), own(20)]
    tracklets, cycles = match_frame(layers, settings)
    assert tracklets == [] and cycles == 4


def test_negative_slope_rounds_towards_minus_infinity():
    settings = Settings()
    layers = [own(4000), own(4000), own(4000), own(3999)]
    tracklets, _ = match_frame(layers, settings)
    # dx = -1: (-1 * 21845) >>> 16 = -1 and (-1 * 43691) >>> 16 = -1
    assert len(tracklets) == 1
    assert tracklets[0].slope == -1
    # yu = (1 * 512) >>> 10 = 0 and yv = (-1 * 512) >>> 10 = -1, so y = -1 >>> 1 = -1
    assert tracklets[0].y == -1


def test_best_candidate_and_tie_breaks():
    settings = Settings()
    # two u at the same distance from pu, one v: the lower u store index wins
    layers = [own(4000), own(3990, 4010), own(4000), own(4000)]
    tracklets, _ = match_frame(layers, settings)
    assert [(t.u_index, t.v_index) for t in tracklets] == [(0, 0)]
    # the pair with the smallest |yu - yv| wins over store order
    layers = [own(4000), own(3900, 4000), own(4000), own(4000)]
    tracklets, _ = match_frame(layers, settings)
    assert [(t.u_index, t.v_index) for t in tracklets] == [(1, 0)]


def test_y_window_and_saturation():
    settings = Settings(uv_window=640, y_window=64)
    layers = [own(4000), own(4000 + 600), own(4000 - 600), own(4000)]
    tracklets, _ = match_frame(layers, settings)
    assert [t.y for t in tracklets] == [127]
    layers = [own(4000), own(4000 + 600), own(4000 - 400), own(4000)]
    assert match_frame(layers, settings)[0] == []


def test_loop_cost_counts_scanned_x3_and_pairs():
    settings = Settings()
    u = own(*range(3000, 3009))
    layers = [own(3000), u, own(2990, 3010), own(2850, 3000, 3200)]
    tracklets, cycles = match_frame(layers, settings)
    # 2850 and 3200 lie in the first and last scanned bins but outside the window, so only
    # x3 = 3000 walks its 9 x 2 pairs
    assert cycles == 4 + 5 + 3 * 7 + 9 * 2
    assert len(tracklets) == 1


def test_loop_cost_without_x3():
    settings = Settings()
    layers = [own(100, 6000), own(100), own(100), own(9000)]
    assert match_frame(layers, settings)[1] == 4 + 2 * 5


def test_loop_cost_at_the_top_bin():
    settings = Settings(uv_window=4095)
    # the u and v windows reach beyond bin 63, so the spans end at the layer counts
    layers = [own(12000), own(11000, 12100), own(10000, 12200), own(12000)]
    assert match_frame(layers, settings)[1] == 4 + 5 + 7 + 2 * 2


def boundary_links(strips_by_layer):
    """Frame periods with one cluster per layer at the given ring strips."""
    hits = {}
    for layer, strip in enumerate(strips_by_layer):
        hybrid = 4 * (strip // 768 % 6) + layer
        hits.setdefault(hybrid, []).extend(peak(strip % 768))
    return [period(100), period(101, hits)]


def tracklets_by_sector(links):
    result = run(links)[0]
    return [len(matched.tracklets) for matched in result.matcher]


def test_track_inside_the_band_gives_one_tracklet_over_both_sectors():
    strips = [768 + 750, 768 + 756, 768 + 747, 768 + 753]
    assert tracklets_by_sector(boundary_links(strips)) == [0, 1, 0, 0, 0, 0]


def test_track_crossing_the_edge_gives_one_tracklet():
    strips = [768 + 766, 768 + 770, 768 + 764, 768 + 770]
    assert tracklets_by_sector(boundary_links(strips)) == [0, 1, 0, 0, 0, 0]
    strips = [1538, 1541, 1532, 1535]
    assert tracklets_by_sector(boundary_links(strips)) == [0, 0, 1, 0, 0, 0]


def test_track_across_the_ring_closure():
    strips = [4606, 4613, 4603, 4610]
    counts = tracklets_by_sector(boundary_links(strips))
    assert counts == [0, 0, 0, 0, 0, 1]


def test_right_copies_serve_as_x3():
    settings = Settings()
    layers = [own(SECTOR_SPAN - 16), own(SECTOR_SPAN - 8), [record(ORIGIN_RIGHT, False, 16)],
              [record(ORIGIN_RIGHT, False, 32)]]
    tracklets, _ = match_frame(layers, settings)
    assert len(tracklets) == 1 and tracklets[0].slope == 48
