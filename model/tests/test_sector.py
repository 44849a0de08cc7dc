from model.centroid import Cluster
from model.formats import (LAYERS, ORIGIN_LEFT, ORIGIN_OWN, ORIGIN_RIGHT, SECTOR_SPAN, Flags,
                           extended_position, record, record_fields)
from model.sector import (PRESENT, HybridSlot, parse_queue, route_clusters, sector_frame_words,
                          sector_layers)
from model.settings import Settings


def cluster(position):
    return Cluster(position // 16, 1, position, False)


def slots_with(hybrid_clusters, settings):
    slots = []
    for hybrid in range(24):
        routed = route_clusters(hybrid, [cluster(p) for p in hybrid_clusters.get(hybrid, [])],
                                settings)
        slots.append(HybridSlot(PRESENT, routed=routed, truncated=routed.truncated))
    return slots


def test_copies_from_the_far_end_of_the_widest_band():
    settings = Settings(band=2047)
    edge_low = [0, 1, 2046]
    edge_high = [SECTOR_SPAN - 2047, SECTOR_SPAN - 2, SECTOR_SPAN - 1]
    slots = slots_with({4: edge_low + edge_high}, settings)  # sector 1, layer 0
    left = sector_layers(slots, 0)[0]
    right = sector_layers(slots, 2)[0]
    assert [record_fields(value)[0] for value in left] == [ORIGIN_RIGHT] * 3
    assert [record_fields(value)[0] for value in right] == [ORIGIN_LEFT] * 3
    extended = [extended_position(value) for value in right + left]
    assert extended == [-2047, -2, -1, SECTOR_SPAN, SECTOR_SPAN + 1, SECTOR_SPAN + 2046]
    for value in extended:
        assert -2048 <= value <= 14335 and 0 <= value + 2048 < 1 << 14
    own = sector_layers(slots, 1)[0]
    assert [record_fields(value)[2] for value in own] == edge_low + edge_high


def test_ring_copies_between_sector_0_and_sector_5():
    settings = Settings()
    slots = slots_with({0: [16], 20: [SECTOR_SPAN - 16]}, settings)
    sector5 = [extended_position(value) for value in sector_layers(slots, 5)[0]]
    sector0 = [extended_position(value) for value in sector_layers(slots, 0)[0]]
    assert sector5 == [SECTOR_SPAN - 16, SECTOR_SPAN + 16]
    assert sector0 == [-16, 16]


def test_positions_never_wrap():
    settings = Settings(band=2047)
    positions = list(range(0, SECTOR_SPAN, 97)) + [SECTOR_SPAN - 1]
    for position in positions:
        slots = slots_with({9: [position]}, settings)
        for sector in range(6):
            for value in sector_layers(slots, sector)[1]:
                origin, _, stored = record_fields(value)
                assert stored == position and 0 <= stored < SECTOR_SPAN
                assert origin in (ORIGIN_OWN, ORIGIN_LEFT, ORIGIN_RIGHT)


def test_copy_limit_per_direction():
    settings = Settings(band=2047)
    positions = list(range(0, 20 * 16, 16)) + list(range(SECTOR_SPAN - 20 * 16, SECTOR_SPAN, 16))
    routed = route_clusters(0, [cluster(p) for p in positions], settings)
    assert len(routed.own) == 40
    assert [p for p, _ in routed.to_left] == positions[:16]
    assert [p for p, _ in routed.to_right] == positions[20:36]
    assert routed.truncated


def test_routing_bits():
    settings = Settings()
    settings.route[3][0] = 0b100  # bin 0: right copies only
    routed = route_clusters(3, [cluster(10), cluster(1030), cluster(SECTOR_SPAN - 10)], settings)
    assert [p for p, _ in routed.own] == [1030, SECTOR_SPAN - 10]
    assert routed.to_left == []
    assert [p for p, _ in routed.to_right] == [SECTOR_SPAN - 10]


def test_sector_frame_words_and_parse():
    layers = [[record(ORIGIN_OWN, False, 5), record(ORIGIN_OWN, True, 900)], [],
              [record(ORIGIN_LEFT, False, 12000)], [record(ORIGIN_OWN, False, 7)]]
    flags = Flags(truncated=True, lost_lock=True)
    words = sector_frame_words(0x12345678, layers, flags, 0b0100)
    assert len(words) == 1 + 2 + 1
    assert words[0] == 1 << 35 | 0x12 << 25 | 1 << 18 | 1 << 12 | 0 << 6 | 2
    assert words[1] == 1 << 34 | layers[0][0] << 17 | layers[0][1]
    assert words[2] == 1 << 34 | layers[2][0] << 17 | layers[3][0]
    assert words[3] == 1 << 35 | 1 << 33 | 0b01010 << 28 | 0b0100 << 24 | 0x345678
    item = parse_queue(words)[0]
    assert item.frame == 0x12345678 and item.layers == layers and item.flags == flags

    odd = sector_frame_words(3, [[record(ORIGIN_OWN, False, 1)]] + [[]] * 3, Flags(), 0)
    assert odd[1] == record(ORIGIN_OWN, False, 1) << 17
    empty = sector_frame_words(3, [[]] * LAYERS, Flags(), 0)
    assert len(empty) == 2
