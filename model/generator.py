import math
import random
from dataclasses import dataclass, field

from .formats import HYBRID_STRIPS, HYBRIDS, LAYERS, MAX_PAIRS, SECTORS, hybrid_of
from .link import encode_frame

RING_STRIPS = SECTORS * HYBRID_STRIPS
TAN_STEREO = 1 / 24  # stereo shift of at most 16 strips over the strip length
Y_HALF = 384  # half strip length in strip pitches
SLOPE_MAX = 1.5  # strips per layer gap
THRESHOLD = 8
NOISE_SIGMA = 2.5
CHARGE_MPV = 40
CHARGE_WIDTH = 5
SHARING = ((1, 0.75), (2, 0.22), (3, 0.03))
DEAD_FRACTION = 0.005


@dataclass(frozen=True)
class Load:
    name: str
    tracks: float  # mean tracks per sector per frame
    noise: float  # mean noise clusters per hybrid per frame
    full: bool = False


AVERAGE = Load("average", 2.0, 5.4)
HIGH = Load("1.5x average", 3.0, 8.1)
FULL = Load("full link load", 8.0, 0.0, full=True)


@dataclass(frozen=True)
class Track:
    x0: float  # ring strip coordinate at layer 0
    slope: float
    y: float

    def measurement(self, layer):
        x = self.x0 + self.slope * layer
        if layer == 1:
            x += self.y * TAN_STEREO
        elif layer == 2:
            x -= self.y * TAN_STEREO
        return x % RING_STRIPS

    @property
    def sector(self):
        return int(self.x0 % RING_STRIPS // HYBRID_STRIPS)

    def expected(self):
        """Ideal tracklet fields: own x0 position, slope and y."""
        local = self.x0 % RING_STRIPS - self.sector * HYBRID_STRIPS - 0.5
        return 16 * local, 48 * self.slope, max(-128, min(127, self.y / 3))


@dataclass
class GeneratedFrame:
    number: int
    tracks: list
    hits: list  # per hybrid: (strip, pulse height) in strip order
    dropped: int = 0  # runs the hybrids could not send
    tokens: list = field(default_factory=list)


def poisson(rng, mean):
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def landau_charge(rng):
    return CHARGE_MPV - CHARGE_WIDTH * math.log(-math.log(rng.random() or 1e-12))


def clip_pulse(value):
    return max(-128, min(127, round(value)))


class Generator:
    def __init__(self, seed, load=AVERAGE, dead_fraction=DEAD_FRACTION):
        self.rng = random.Random(seed)
        self.load = load
        strips = HYBRIDS * HYBRID_STRIPS
        dead = set()
        if not load.full:
            dead = set(self.rng.sample(range(strips), int(strips * dead_fraction)))
        self.dead = [{strip % HYBRID_STRIPS for strip in dead if strip // HYBRID_STRIPS == hybrid}
                     for hybrid in range(HYBRIDS)]

    def track(self):
        rng = self.rng
        return Track(rng.uniform(0, RING_STRIPS), rng.uniform(-SLOPE_MAX, SLOPE_MAX),
                     rng.uniform(-Y_HALF, Y_HALF))

    def frame(self, number):
        if self.load.full:
            return self.full_frame(number)
        rng = self.rng
        tracks = [self.track() for _ in range(SECTORS) for _ in range(poisson(rng, self.load.tracks))]
        signal = [dict() for _ in range(HYBRIDS)]
        for track in tracks:
            for layer in range(LAYERS):
                self.deposit(signal, track.measurement(layer), layer)
        for hybrid in range(HYBRIDS):
            for _ in range(poisson(rng, self.load.noise)):
                strip = rng.randrange(HYBRID_STRIPS)
                signal[hybrid][strip] = signal[hybrid].get(strip, 0) + THRESHOLD + rng.expovariate(1 / 3)
        frame = GeneratedFrame(number, tracks, [])
        for hybrid in range(HYBRIDS):
            hits, dropped = self.read_out(signal[hybrid], self.dead[hybrid])
            frame.hits.append(hits)
            frame.dropped += dropped
        return frame

    def deposit(self, signal, position, layer):
        rng = self.rng
        hybrid = hybrid_of(int(position // HYBRID_STRIPS), layer)
        local = position % HYBRID_STRIPS - 0.5
        charge = landau_charge(rng)
        width = rng.choices([width for width, _ in SHARING], [weight for _, weight in SHARING])[0]
        centre = round(local)
        if width == 1:
            shares = [(centre, 1.0)]
        elif width == 2:
            low = math.floor(local)
            fraction = local - low
            shares = [(low, 1 - fraction), (low + 1, fraction)]
        else:
            side = local - centre
            shares = [(centre - 1, 0.25 - side / 2), (centre, 0.5), (centre + 1, 0.25 + side / 2)]
        for strip, share in shares:
            if 0 <= strip < HYBRID_STRIPS:
                signal[hybrid][strip] = signal[hybrid].get(strip, 0) + charge * share

    def read_out(self, signal, dead):
        rng = self.rng
        noisy = {strip: charge + rng.gauss(0, NOISE_SIGMA) for strip, charge in signal.items()}
        hit = {strip for strip, value in noisy.items() if value >= THRESHOLD and strip not in dead}
        strips = set()
        for strip in hit:
            strips.update(neighbour for neighbour in (strip - 1, strip, strip + 1)
                          if 0 <= neighbour < HYBRID_STRIPS and neighbour not in dead)
        hits = []
        for strip in sorted(strips):
            value = noisy[strip] if strip in noisy else rng.gauss(0, NOISE_SIGMA)
            hits.append((strip, clip_pulse(value)))
        return trim_to_link(hits)

    def full_frame(self, number):
        """Every hybrid carries exactly 11 clusters in 31 pairs, from tracks and noise hits."""
        rng = self.rng
        tracks = [self.track() for _ in range(SECTORS) for _ in range(round(self.load.tracks))]
        centres = [{0: None, HYBRID_STRIPS - 1: None} for _ in range(HYBRIDS)]
        for track in tracks:
            for layer in range(LAYERS):
                position = track.measurement(layer)
                hybrid = hybrid_of(int(position // HYBRID_STRIPS), layer)
                strip = round(position % HYBRID_STRIPS - 0.5)
                if 4 <= strip <= HYBRID_STRIPS - 5 and len(centres[hybrid]) < 11 and all(
                        abs(strip - other) >= 4 for other in centres[hybrid]):
                    centres[hybrid][strip] = track
        for hybrid in range(HYBRIDS):
            while len(centres[hybrid]) < 11:
                strip = rng.randrange(4, HYBRID_STRIPS - 4)
                if all(abs(strip - other) >= 4 for other in centres[hybrid]):
                    centres[hybrid][strip] = None
        frame = GeneratedFrame(number, tracks, [])
        for hybrid in range(HYBRIDS):
            signal = {}
            for strip, source in centres[hybrid].items():
                charge = landau_charge(rng) if source else THRESHOLD + rng.expovariate(1 / 3)
                signal[strip] = max(charge, THRESHOLD + 3 * NOISE_SIGMA)
            hits = []
            for strip in sorted(signal):
                for neighbour in (strip - 1, strip, strip + 1):
                    if 0 <= neighbour < HYBRID_STRIPS:
                        value = signal.get(neighbour, 0) + rng.gauss(0, NOISE_SIGMA)
                        hits.append((neighbour, clip_pulse(value)))
            assert len(hits) == MAX_PAIRS
            frame.hits.append(hits)
        return frame


def trim_to_link(hits):
    """Drop whole runs from the high end until the frame fits the link."""
    dropped = 0
    while len(hits) > MAX_PAIRS:
        end = len(hits) - 1
        while end > 0 and hits[end - 1][0] == hits[end][0] - 1:
            end -= 1
        hits = hits[:end]
        dropped += 1
    return hits, dropped


def frame_tokens(frame):
    return [encode_frame(hybrid, frame.number & 0xFFFF, frame.hits[hybrid])
            for hybrid in range(HYBRIDS)]
