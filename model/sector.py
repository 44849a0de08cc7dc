from dataclasses import dataclass, field

from .formats import (COPY_LIMIT, CTRL_HEADER, CTRL_RUN_END, CTRL_RUN_START, CTRL_TRAILER,
                      LAYER_RECORDS_MAX, LAYERS, ORIGIN_LEFT, ORIGIN_OWN, ORIGIN_RIGHT,
                      SECTOR_SPAN, Flags, hybrid_of, record, sram_data, sram_header,
                      sram_trailer)

PRESENT = "present"
LOST_SYNC = "lost_sync"
LOST_LOCK = "lost_lock"


@dataclass
class Routed:
    own: list = field(default_factory=list)  # (position, long)
    to_left: list = field(default_factory=list)
    to_right: list = field(default_factory=list)
    truncated: bool = False


def route_clusters(hybrid, clusters, settings):
    routed = Routed()
    for cluster in clusters:
        entry = settings.route[hybrid][cluster.position >> 10]
        item = (cluster.position, cluster.long_flag)
        if entry & 1:
            routed.own.append(item)
        if entry & 2 and cluster.position < settings.band:
            if len(routed.to_left) < COPY_LIMIT:
                routed.to_left.append(item)
            else:
                routed.truncated = True
        if entry & 4 and cluster.position >= SECTOR_SPAN - settings.band:
            if len(routed.to_right) < COPY_LIMIT:
                routed.to_right.append(item)
            else:
                routed.truncated = True
    return routed


@dataclass
class HybridSlot:
    outcome: str
    invalid: bool = False
    truncated: bool = False
    routed: Routed = field(default_factory=Routed)


def frame_flags(hybrid_slots):
    present = [slot for slot in hybrid_slots if slot.outcome == PRESENT]
    return Flags(invalid_data=any(slot.invalid for slot in present),
                 truncated=any(slot.truncated for slot in present),
                 lost_sync=any(slot.outcome == LOST_SYNC for slot in hybrid_slots),
                 lost_lock=any(slot.outcome == LOST_LOCK for slot in hybrid_slots))


def missing_mask(hybrid_slots, sector):
    mask = 0
    for layer in range(LAYERS):
        if hybrid_slots[hybrid_of(sector, layer)].outcome != PRESENT:
            mask |= 1 << layer
    return mask


def sector_layers(hybrid_slots, sector):
    """Records of the four layer stores in store order."""
    layers = []
    for layer in range(LAYERS):
        left = hybrid_slots[hybrid_of(sector - 1, layer)]
        own = hybrid_slots[hybrid_of(sector, layer)]
        right = hybrid_slots[hybrid_of(sector + 1, layer)]
        records = []
        if left.outcome == PRESENT:
            records += [record(ORIGIN_LEFT, flag, position) for position, flag in left.routed.to_right]
        if own.outcome == PRESENT:
            records += [record(ORIGIN_OWN, flag, position) for position, flag in own.routed.own]
        if right.outcome == PRESENT:
            records += [record(ORIGIN_RIGHT, flag, position) for position, flag in right.routed.to_left]
        assert len(records) <= LAYER_RECORDS_MAX
        layers.append(records)
    return layers


def sector_frame_words(frame, layers, flags, missing):
    words = [sram_header(frame, [len(records) for records in layers])]
    records = [value for layer in layers for value in layer]
    for index in range(0, len(records), 2):
        words.append(sram_data(*records[index:index + 2]))
    words.append(sram_trailer(frame, flags, missing))
    return words


@dataclass
class SectorFrame:
    frame: int
    layers: list
    flags: Flags
    missing: int
    count: int = 1  # frames in an overflow run


def parse_queue(words):
    """Sector frames and overflow runs from a stream of SRAM words."""
    items = []
    index = 0
    while index < len(words):
        word = words[index]
        assert word >> 35 == 1, "queue out of step"
        control = word >> 33 & 3
        if control == CTRL_RUN_START:
            end = words[index + 1]
            assert end >> 35 == 1 and end >> 33 & 3 == CTRL_RUN_END
            items.append(SectorFrame(word & 0xFFFFFFFF, [[] for _ in range(LAYERS)],
                                     Flags.from_bits(end >> 28 & 31), end >> 24 & 15,
                                     end & 0xFFFFFF))
            index += 2
            continue
        assert control == CTRL_HEADER
        counts = [word >> 6 * layer & 63 for layer in range(LAYERS)]
        total = sum(counts)
        data = words[index + 1:index + 1 + (total + 1) // 2]
        records = []
        for value in data:
            assert value >> 35 == 0
            records.append(value >> 17 & 0x1FFFF)
            if value >> 34 & 1:
                records.append(value & 0x1FFFF)
        records = records[:total]
        trailer = words[index + 1 + len(data)]
        assert trailer >> 35 == 1 and trailer >> 33 & 3 == CTRL_TRAILER
        frame = (word >> 25 & 0xFF) << 24 | trailer & 0xFFFFFF
        layers = []
        for count in counts:
            layers.append(records[:count])
            records = records[count:]
        items.append(SectorFrame(frame, layers, Flags.from_bits(trailer >> 28 & 31),
                                 trailer >> 24 & 15))
        index += 2 + len(data)
    return items

