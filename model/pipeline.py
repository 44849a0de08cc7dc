from collections import Counter
from dataclasses import dataclass, field

from .centroid import cluster_frame
from .formats import HYBRIDS, SECTORS
from .framer import frame_output, matcher_entries, matcher_output
from .link import count_code_errors, receive_frame
from .sector import (LOST_LOCK, LOST_SYNC, PRESENT, HybridSlot, SectorFrame, frame_flags,
                     missing_mask, route_clusters, sector_frame_words, sector_layers)
from .settings import Timeline

LOAD_AGREEMENT = 13


class NotExact(Exception):
    """The input reaches behaviour that the model does not predict cycle for cycle."""


@dataclass
class FrameResult:
    index: int
    frame: int
    received: list
    clusters: list  # per hybrid: (clusters, truncated) or None
    slots: list
    flags: object
    sector_words: list = field(default_factory=list)
    matcher: list = field(default_factory=list)
    output: list = field(default_factory=list)


def load_number(frames):
    numbers = Counter(frame.number for frame in frames if frame.header and frame.ended)
    if not numbers:
        raise NotExact("no headers in the first frame period")
    number, votes = numbers.most_common(1)[0]
    if votes < LOAD_AGREEMENT:
        raise NotExact("fewer than 13 links agree in the first frame period")
    return number


def run(links, writes=()):
    """Bit-exact processing of link frame periods.

    links[i][h] is the token list of hybrid h in frame period i, or None when the link is off.
    writes are (frame period, address, value) register writes. The timer loads in period 0,
    whose slot is not processed, so results start at period 1."""
    timeline = Timeline(writes)
    first = [receive_frame(links[0][hybrid], hybrid) for hybrid in range(HYBRIDS)]
    base = load_number(first)

    for hybrid in range(HYBRIDS):
        stream = [token for period in links for token in (period[hybrid] or [])]
        if count_code_errors(stream) >= 4:
            raise NotExact(f"hybrid {hybrid} loses alignment on code errors")

    aligned = [links[0][hybrid] is not None for hybrid in range(HYBRIDS)]
    results = []
    for index in range(1, len(links)):
        frame = base + index
        settings = timeline.at(frame)
        received = []
        clusters = []
        slots = []
        agree = Counter()
        for hybrid in range(HYBRIDS):
            tokens = links[index][hybrid]
            if tokens is None:
                aligned[hybrid] = False
            elif not aligned[hybrid]:
                raise NotExact(f"hybrid {hybrid} returns after losing alignment")
            got = receive_frame(tokens, hybrid)
            received.append(got)
            if got.header and got.ended:
                agree[got.number] += 1
                result = cluster_frame(got.hits, settings.cluster_max)
            else:
                result = None
            clusters.append(result)

            if not aligned[hybrid] or not got.header:
                slots.append(HybridSlot(LOST_LOCK))
            elif not got.ended:
                raise NotExact(f"hybrid {hybrid} frame does not end in its period")
            elif got.number != frame & 0xFFFF:
                slots.append(HybridSlot(LOST_SYNC))
            else:
                kept, truncated = result
                routed = route_clusters(hybrid, kept, settings)
                slots.append(HybridSlot(PRESENT, got.invalid, truncated or routed.truncated,
                                        routed))
        for number, votes in agree.items():
            if number != frame & 0xFFFF and votes >= LOAD_AGREEMENT:
                raise NotExact(f"frame {frame:#x}: 13 links agree on another number")

        flags = frame_flags(slots)
        result = FrameResult(index, frame, received, clusters, slots, flags)
        for sector in range(SECTORS):
            layers = sector_layers(slots, sector)
            missing = missing_mask(slots, sector)
            result.sector_words.append(sector_frame_words(frame, layers, flags, missing))
            item = SectorFrame(frame, layers, flags, missing)
            matched = matcher_output(sector, item, timeline.at)
            result.matcher.append(matched)
            result.output += frame_output(sector, matched, frame & 0xFFFF)
        results.append(result)
    return results


def output_words(results):
    return [word for result in results for word in result.output]


def matcher_entry_lists(result):
    return [matcher_entries(matched) for matched in result.matcher]
