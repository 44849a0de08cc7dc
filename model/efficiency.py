from dataclasses import dataclass

X0_TOLERANCE = 16
SLOPE_TOLERANCE = 24
Y_TOLERANCE = 12


@dataclass
class Score:
    tracks: int = 0
    found: int = 0
    tracklets: int = 0
    fakes: int = 0
    duplicates: int = 0

    def add(self, other):
        for name in ("tracks", "found", "tracklets", "fakes", "duplicates"):
            setattr(self, name, getattr(self, name) + getattr(other, name))

    @property
    def efficiency(self):
        return self.found / self.tracks if self.tracks else 0.0

    @property
    def fake_rate(self):
        return self.fakes / self.tracklets if self.tracklets else 0.0


def score_frame(tracks, tracklets_by_sector):
    """Compare the tracklets of one frame with the generated tracks."""
    score = Score(tracks=len(tracks))
    found = set()
    for sector, tracklets in enumerate(tracklets_by_sector):
        candidates = [(index, track.expected()) for index, track in enumerate(tracks)
                      if track.sector == sector]
        for tracklet in tracklets:
            score.tracklets += 1
            matched = [index for index, (x0, slope, y) in candidates
                       if abs(tracklet.x0 - x0) <= X0_TOLERANCE
                       and abs(tracklet.slope - slope) <= SLOPE_TOLERANCE
                       and abs(tracklet.y - y) <= Y_TOLERANCE]
            if not matched:
                score.fakes += 1
            elif all(index in found for index in matched):
                score.duplicates += 1
            else:
                found.add(next(index for index in matched if index not in found))
    score.found = len(found)
    return score
