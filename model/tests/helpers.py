from model.formats import HYBRIDS
from model.link import encode_frame


def peak(strip, pulse=60, side=5):
    """A clean cluster centred on strip, cut at the hybrid ends."""
    return [(index, pulse if index == strip else side) for index in (strip - 1, strip, strip + 1)
            if 0 <= index < 768]


def period(number, hits_by_hybrid=None, off=()):
    hits_by_hybrid = hits_by_hybrid or {}
    return [None if hybrid in off else
            encode_frame(hybrid, number & 0xFFFF, sorted(hits_by_hybrid.get(hybrid, [])))
            for hybrid in range(HYBRIDS)]
