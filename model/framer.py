from dataclasses import dataclass, field

from .formats import (ORIGIN_OWN, SECTORS, Flags, entry_end, entry_status, entry_word,
                      record_fields, word_cluster, word_eof, word_tracklet)
from .matcher import match_frame

GAP_FLAGS = Flags(overflow=True)
GAP_MASK = 0xF


@dataclass
class MatcherFrame:
    """Matcher output of one sector frame, or of an overflow run of count frames."""
    frame: int
    flags: Flags
    missing: int
    count: int = 1
    words: list = field(default_factory=list)
    cycles: int = 0
    tracklets: list = field(default_factory=list)


def matcher_output(sector, item, settings_at):
    """Matcher result for one queue item (a SectorFrame)."""
    if item.flags.overflow:
        return MatcherFrame(item.frame, item.flags, item.missing, item.count)
    settings = settings_at(item.frame)
    words = []
    for layer, records in enumerate(item.layers):
        for value in records:
            origin, long_flag, position = record_fields(value)
            if origin == ORIGIN_OWN:
                words.append(word_cluster(sector, layer, long_flag, position))
    tracklets, cycles = match_frame(item.layers, settings)
    words += [word_tracklet(tracklet.x0, tracklet.slope, tracklet.y) for tracklet in tracklets]
    return MatcherFrame(item.frame, item.flags, item.missing, 1, words, cycles, tracklets)


def matcher_entries(result):
    entries = [entry_word(word) for word in result.words]
    entries.append(entry_end(result.frame))
    entries.append(entry_status(result.count, result.flags, result.missing))
    return entries


def frame_output(sector, result, frame):
    return result.words + [word_eof(sector, result.flags, result.missing, frame)]


def framer(streams, first_frame, last_frame):
    """Output words of frames first_frame to last_frame from the six matcher streams.

    Each stream is a list of MatcherFrame in queue order. A number that a sector skips gets a
    flagged end-of-frame word, a run gets one end-of-frame word per frame and frames below the
    expected number are discarded."""
    assert len(streams) == SECTORS
    positions = [0] * SECTORS
    pending = [None] * SECTORS  # (next frame, remaining run frames) of a run being expanded
    words = []
    for frame in range(first_frame, last_frame + 1):
        for sector in range(SECTORS):
            stream = streams[sector]
            while True:
                if pending[sector] is not None:
                    result, next_frame, remaining = pending[sector]
                    if next_frame == frame:
                        words.append(word_eof(sector, result.flags, result.missing, frame))
                        pending[sector] = ((result, next_frame + 1, remaining - 1)
                                           if remaining > 1 else None)
                        break
                    if next_frame < frame:
                        skipped = frame - next_frame
                        pending[sector] = ((result, frame, remaining - skipped)
                                           if remaining > skipped else None)
                        continue
                    words.append(word_eof(sector, GAP_FLAGS, GAP_MASK, frame))
                    break
                if positions[sector] >= len(stream):
                    words.append(word_eof(sector, GAP_FLAGS, GAP_MASK, frame))
                    break
                result = stream[positions[sector]]
                if result.count > 1 or (result.flags.overflow and not result.words):
                    positions[sector] += 1
                    pending[sector] = (result, result.frame, result.count)
                    continue
                if result.frame < frame:
                    positions[sector] += 1
                    continue
                if result.frame > frame:
                    words.append(word_eof(sector, GAP_FLAGS, GAP_MASK, frame))
                    break
                positions[sector] += 1
                words += frame_output(sector, result, frame)
                break
    return words
