import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.centroid import cluster_frame  # noqa: E402
from model.generator import AVERAGE, FULL, Generator  # noqa: E402
from model.link import receive_frame, token_parse  # noqa: E402

REALISTIC, RANDOM_GAPS, BACK_TO_BACK = 0, 1, 2


class Frame:
    def __init__(self, name, hits, cluster_max=16, spacing=REALISTIC, use_new=0, other_max=None,
                 error_after=-1, lost=0):
        self.name = name
        self.hits = list(hits)
        self.cluster_max = cluster_max
        self.other_max = cluster_max if other_max is None else other_max
        self.spacing = spacing
        self.use_new = use_new
        self.error_after = error_after
        self.lost = lost

    def lines(self):
        kept = self.hits if self.error_after < 0 else self.hits[:self.error_after]
        clusters, truncated = cluster_frame(kept, self.cluster_max)
        old_max, new_max = ((self.other_max, self.cluster_max) if self.use_new
                            else (self.cluster_max, self.other_max))
        yield f"N {self.name}"
        yield (f"F {old_max} {new_max} {self.use_new} {self.spacing} {self.error_after} "
               f"{self.lost} {len(self.hits)} {len(clusters)} {int(truncated)}")
        for strip, pulse in self.hits:
            yield f"H {strip} {pulse & 0xFF}"
        for cluster in clusters:
            yield f"C {cluster.position} {int(cluster.long_flag)}"


def run(first, length, pulse):
    return [(first + index, pulse(index)) for index in range(length)]


# DIRECTED FRAMES
def directed():
    frames = [Frame("empty frame", [])]
    frames.append(Frame("chip edge stitch", run(126, 4, lambda i: (10, 60, 60, 10)[i])))
    for chip in range(1, 6):
        frames.append(Frame(f"chip edge {chip} pair", [(128 * chip - 1, 40), (128 * chip, 20)]))
    frames.append(Frame("chip edge, six-strip cut across it",
                        run(124, 8, lambda i: 20 + 9 * i)))
    for length in (5, 6, 7, 11, 12, 13, 18, 25, 31):
        frames.append(Frame(f"run of {length}", run(300, length, lambda i: 17 + (i * 37) % 90)))
    frames.append(Frame("negative clamped, strip 0", [(0, 20), (1, -8)]))
    frames.append(Frame("negative clamped, strip 767", [(766, -30), (767, 90)]))
    frames.append(Frame("negative inside run", run(400, 5, lambda i: (-5, 60, -128, 60, -1)[i])))
    for length in range(1, 7):
        frames.append(Frame(f"zero-sum run of {length}",
                            run(500, length, lambda i: (-3, 0, -128, -1, 0, -7)[i])))
    frames.append(Frame("zero-sum pieces of 6 and 3", run(600, 9, lambda i: -(i + 1))))
    frames.append(Frame("zero-sum at hybrid ends", [(0, -128), (1, 0), (766, 0), (767, -128)]))
    frames.append(Frame("rounding half up", [(10, 31), (11, 1), (20, 1), (21, 1), (30, 3), (31, 1),
                                            (40, 15), (41, 1), (50, 1), (51, 31)]))
    frames.append(Frame("rounding below and above half",
                        [(10, 63), (11, 1), (20, 65), (21, 1), (30, 2), (31, 1), (32, 2)]))
    frames.append(Frame("long flag by size", [(10, 9)] + run(20, 2, lambda i: 9) + run(30, 3, lambda i: 9)
                        + run(40, 4, lambda i: 9) + run(50, 5, lambda i: 9) + run(60, 7, lambda i: 9)))
    frames.append(Frame("hybrid ends single strips", [(0, 50), (767, 50)]))
    frames.append(Frame("hybrid ends, pieces", run(0, 7, lambda i: 30) + run(760, 8, lambda i: 30)))
    frames.append(Frame("full load 11 clusters", run(0, 2, lambda i: 40)
                        + [pair for k in range(9) for pair in run(100 + 70 * k, 3, lambda i: (5, 80, 5)[i])]
                        + run(766, 2, lambda i: 40)))
    singles = [(2 * k, 30) for k in range(31)]
    frames.append(Frame("31 singles, maximum 31", singles, cluster_max=31))
    frames.append(Frame("31 singles, maximum 30", singles, cluster_max=30))
    frames.append(Frame("20 clusters, maximum 16", singles[:20], cluster_max=16))
    frames.append(Frame("16 clusters, maximum 16", singles[:16], cluster_max=16))
    frames.append(Frame("17 clusters, maximum 16", singles[:17], cluster_max=16))
    frames.append(Frame("maximum 0", singles[:3], cluster_max=0))
    frames.append(Frame("maximum 0, empty frame", [], cluster_max=0))
    frames.append(Frame("maximum 1 cuts a long run", run(50, 13, lambda i: 20), cluster_max=1))
    frames.append(Frame("new bank maximum 4", singles[:9], cluster_max=4, use_new=1, other_max=31))
    frames.append(Frame("old bank maximum 5", singles[:9], cluster_max=5, use_new=0, other_max=2))
    frames.append(Frame("back-to-back hits", run(200, 12, lambda i: 10 + i) + singles[:10],
                        spacing=BACK_TO_BACK))
    frames.append(Frame("back-to-back full load", run(0, 31, lambda i: 50 - i), spacing=BACK_TO_BACK))
    frames.append(Frame("error after the fourth hit", run(10, 3, lambda i: 30) + run(20, 4, lambda i: 30),
                        error_after=4))
    frames.append(Frame("error inside a run", run(10, 6, lambda i: 30 + i), error_after=3))
    frames.append(Frame("error before any hit", run(10, 3, lambda i: 30), error_after=0))
    frames.append(Frame("error at the end", run(10, 3, lambda i: 30), error_after=3))
    frames.append(Frame("frame lost", run(10, 3, lambda i: 30), lost=1))
    frames.append(Frame("after a lost frame", run(10, 3, lambda i: 31)))
    return frames


# FRAMES OF THE COMMITTED CASES
def case_frames(root):
    frames = []
    for path in sorted(glob.glob(os.path.join(root, "*", "links.txt"))):
        case = os.path.basename(os.path.dirname(path))
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                period, hybrid, *texts = line.split()
                if texts == ["OFF"]:
                    continue
                received = receive_frame([token_parse(text) for text in texts], int(hybrid))
                if received.invalid or not received.hits:
                    continue
                frames.append(Frame(f"{case} {period} {hybrid}", received.hits))
    return frames


# RANDOM FRAMES
def random_hits(rng):
    hits = []
    strip = rng.choice((0, 0, rng.randrange(0, 20), rng.randrange(100, 140)))
    while len(hits) < 31 and strip < 768:
        length = min(rng.choice((1, 2, 3, 3, 3, 4, 5, 6, 7, 9, 13)), 31 - len(hits), 768 - strip)
        for index in range(length):
            if rng.random() < 0.2:
                pulse = rng.randrange(-128, 1)
            else:
                pulse = rng.choice((rng.randrange(0, 128), 127, 1, rng.randrange(0, 16)))
            hits.append((strip + index, pulse))
        strip += length + rng.choice((1, 1, 2, rng.randrange(1, 128), rng.randrange(1, 300)))
        if rng.random() < 0.3:
            edge = 128 * (strip // 128 + 1) - rng.randrange(1, 4)
            strip = max(strip, edge)
        if rng.random() < 0.1:
            strip = max(strip, 768 - rng.randrange(1, 8))
    return hits


def random_frames(rng, count):
    """Random frames, with both banks of the cluster maximum changed every 40 frames."""
    frames = []
    for index in range(count):
        if index % 40 == 0:
            banks = [rng.choice((16, 31, rng.randrange(0, 32))) for _ in range(2)]
        use_new = rng.randrange(2)
        spacing = rng.choice((REALISTIC, REALISTIC, RANDOM_GAPS, BACK_TO_BACK))
        hits = random_hits(rng)
        error_after = rng.randrange(0, len(hits) + 1) if hits and rng.random() < 0.05 else -1
        frames.append(Frame(f"random {index}", hits, banks[use_new], spacing, use_new,
                            banks[1 - use_new], error_after))
    return frames


def generated_frames(seed, count):
    frames = []
    for load in (AVERAGE, FULL):
        generator = Generator(seed, load)
        for number in range(count):
            for hybrid, hits in enumerate(generator.frame(number).hits):
                if hits:
                    frames.append(Frame(f"{load.name} {number} {hybrid}", hits))
    return frames


def main():
    parser = argparse.ArgumentParser(
        description="Write the clusterer test vectors with the expected clusters from the model.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    frames = directed() + case_frames(arguments.cases) + generated_frames(arguments.seed, 4)
    frames += random_frames(rng, arguments.random)
    with open(arguments.output, "w") as handle:
        for frame in frames:
            for line in frame.lines():
                handle.write(line + "\n")
        handle.write("END\n")
    print(f"wrote {len(frames)} frames to {arguments.output}")


if __name__ == "__main__":
    main()
