"""Matcher testbench vectors: the case files and random sector frames, one file per sector."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.formats import (LAYERS, ORIGIN_LEFT, ORIGIN_OWN, ORIGIN_RIGHT, SECTORS, SECTOR_SPAN,
                           Flags, record, sram_run_end, sram_run_start)
from model.framer import matcher_entries, matcher_output
from model.matcher import match_frame
from model.sector import SectorFrame, parse_queue, sector_frame_words
from model.settings import Settings, Timeline

MATCH_FIELDS = (("dx_window", 7), ("uv_window", 12), ("y_window", 12), ("ku", 16), ("kv", 16),
                ("su", 12), ("sv", 12))


def packed(settings):
    value = 0
    for name, width in MATCH_FIELDS:
        value = value << width | getattr(settings, name) & (1 << width) - 1
    return value


class Stream:
    """Command lines of one sector: W input word, E expected entry, C model cycles of the next
    frame end, S switch request, B active bank, D drain, P pressure mode, R reset, G group."""

    def __init__(self, sector):
        self.sector = sector
        self.lines = []
        self.frames = 0
        self.entries = 0

    def add(self, command, first=0, second=0, third=0):
        self.lines.append(f"{command} {first:x} {second:x} {third:x}")

    def item(self, item, settings_at, words=None):
        if words is None:
            if item.count > 1 or item.flags.overflow:
                words = [sram_run_start(item.frame), sram_run_end(item.flags, item.missing,
                                                                  item.count)]
            else:
                words = sector_frame_words(item.frame, item.layers, item.flags, item.missing)
        for word in words:
            self.add("W", word)
        result = matcher_output(self.sector, item, settings_at)
        entries = matcher_entries(result)
        self.add("C", result.cycles, len(entries), len(words))
        for entry in entries:
            self.add("E", entry)
        self.frames += 1
        self.entries += len(entries)
        return words

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write(line + "\n")
            handle.write("Q 0 0 0\n")


# CASE FILES
def read_case(directory):
    frames = {}
    for name in ("sector_frames.txt", "matcher_out.txt"):
        with open(os.path.join(directory, name)) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.split()
                key = (int(fields[0], 16), int(fields[1]))
                frames.setdefault(key, []).append([int(value, 16) for value in fields[2:]])
    writes = []
    with open(os.path.join(directory, "settings.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            period, _, address, value = line.split()
            writes.append((int(period), int(address, 16), int(value, 16)))
    return frames, Timeline(writes)


def add_case(streams, directory, name):
    frames, timeline = read_case(directory)
    banks = timeline.banks
    for stream in streams:
        stream.add("G", int.from_bytes(name.encode()[:12], "big"))
        stream.add("D")
        stream.add("B", packed(banks[0][1]))
    ordered = sorted(frames)
    first_frame = ordered[0][0]
    switch = next(((first, settings) for first, settings in banks[1:] if first > first_frame),
                  None)
    for stream in streams:
        if switch is not None:
            stream.add("S", packed(banks[0][1]), packed(switch[1]), switch[0])
    for frame, sector in ordered:
        words, expected = frames[(frame, sector)]
        stream = streams[sector]
        items = parse_queue(words)
        assert len(items) == 1
        got = stream.item(items[0], timeline.at, words)
        assert got == words
        # the model output must agree with the case file before it is used as reference
        assert stream.lines[-len(expected):] == [f"E {entry:x} 0 0" for entry in expected], \
            f"{name}: case file and model disagree at frame {frame:x} sector {sector}"


# RANDOM FRAMES
def random_settings(rng, kind):
    if kind == "default":
        return Settings()
    if kind == "limits":
        return Settings(dx_window=127, uv_window=4095, y_window=4095, ku=65535, kv=0, su=4095,
                        sv=4095)
    if kind == "exact":
        return Settings(dx_window=0, uv_window=0, y_window=0, ku=rng.choice([0, 32768, 65535]),
                        kv=rng.choice([0, 32768, 65535]), su=rng.choice([0, 1, 4095]),
                        sv=rng.choice([0, 1, 4095]))
    if kind == "saturate":
        return Settings(dx_window=127, uv_window=rng.choice([640, 1500, 4095]),
                        y_window=rng.choice([64, 300, 4095]), ku=rng.randrange(1 << 16),
                        kv=rng.randrange(1 << 16), su=rng.choice([2048, 4095]),
                        sv=rng.choice([2048, 4095]))
    return Settings(dx_window=rng.randrange(128), uv_window=rng.randrange(4096),
                    y_window=rng.randrange(4096), ku=rng.randrange(1 << 16),
                    kv=rng.randrange(1 << 16), su=rng.randrange(4096), sv=rng.randrange(4096))


def clamp_own(position):
    return min(max(position, 0), SECTOR_SPAN - 1)


def random_layers(rng, settings, density):
    band = rng.choice([0, 1, 512, 1024, 2047])
    own = [[] for _ in range(LAYERS)]
    limit = [31, 31, 31, 31]

    # tracks with windows at their limits
    for _ in range(rng.randrange(density + 1)):
        x0 = rng.randrange(SECTOR_SPAN)
        window = settings.dx_window
        dx = rng.choice([window, -window, rng.randint(-window, window), window + 1,
                         -window - 1])
        pu = x0 + (dx * settings.ku >> 16)
        pv = x0 + (dx * settings.kv >> 16)
        offsets = [settings.uv_window, -settings.uv_window, settings.uv_window + 1,
                   rng.randint(-settings.uv_window, settings.uv_window), 0]
        points = [x0, pu + rng.choice(offsets), pv + rng.choice(offsets), x0 + dx]
        for layer, point in enumerate(points):
            if len(own[layer]) < limit[layer]:
                own[layer].append(clamp_own(point))
        if rng.random() < 0.3 and len(own[1]) < 31:
            own[1].append(own[1][-1])  # equal u, a tie by store index
        if rng.random() < 0.3 and len(own[2]) < 31:
            own[2].append(own[2][-1])

    # noise
    for layer in range(LAYERS):
        for _ in range(rng.randrange(density + 1)):
            if len(own[layer]) < limit[layer]:
                own[layer].append(rng.randrange(SECTOR_SPAN))

    layers = []
    for layer in range(LAYERS):
        records = []
        if band:
            left = sorted(rng.randrange(SECTOR_SPAN - band, SECTOR_SPAN)
                          for _ in range(rng.choice([0, 0, 1, 3, 16])))
            right = sorted(rng.randrange(band) for _ in range(rng.choice([0, 0, 1, 3, 16])))
            if rng.random() < 0.1:
                left = [SECTOR_SPAN - band] * min(len(left), 2) + left[2:]
                right = right[:-1] + [band - 1] if right else right
            left.sort()
            right.sort()
        else:
            left, right = [], []
        records += [record(ORIGIN_LEFT, rng.random() < 0.3, position) for position in left]
        records += [record(ORIGIN_OWN, rng.random() < 0.3, position)
                    for position in sorted(own[layer])]
        records += [record(ORIGIN_RIGHT, rng.random() < 0.3, position) for position in right]
        layers.append(records)
    return layers


def random_flags(rng):
    if rng.random() < 0.7:
        return Flags(), 0
    bits = rng.randrange(16) << 1
    return Flags.from_bits(bits), rng.randrange(16)


def add_random(streams, rng, frames_per_sector):
    kinds = ["default", "limits", "exact", "saturate", "random", "random"]
    for stream in streams:
        stream.add("G", int.from_bytes(b"random", "big"))
        stream.add("D")
        frame = rng.choice([0x10, 0x00FFFFF0, 0x01FFFFF8, 0x7F123456, 0xF0FFFFF0])
        current = random_settings(rng, "default")
        stream.add("B", packed(current))
        done = 0
        while done < frames_per_sector:
            # one group of frames with a settings switch in it
            following = random_settings(rng, rng.choice(kinds))
            group = rng.randint(8, 40)
            switch_at = frame + rng.randint(1, group - 1)
            stream.add("S", packed(current), packed(following), switch_at)

            def settings_at(number, old=current, new=following, at=switch_at):
                return new if number >= at else old

            for index in range(group):
                last = index == group - 1
                if last:
                    frame = max(frame, switch_at)
                if not last and rng.random() < 0.06:
                    flags, missing = random_flags(rng)
                    count = rng.choice([1, 1, 2, 7, 300, (1 << 24) - 1])
                    if frame + count > 0xFFFF0000:
                        count = 2
                    flags = flags.merged(Flags(overflow=True))
                    item = SectorFrame(frame, [[] for _ in range(LAYERS)], flags, missing,
                                       count)
                    stream.item(item, settings_at)
                    frame += count
                else:
                    density = rng.choice([2, 6, 9, 14, 31])
                    flags, missing = random_flags(rng)
                    layers = random_layers(rng, settings_at(frame), density)
                    stream.item(SectorFrame(frame, layers, flags, missing), settings_at)
                    frame += rng.choice([1, 1, 1, 1, 2, 5])
                done += 1
            current = following
            stream.add("D")
            stream.add("B", packed(current))


def add_late_switch(streams, rng):
    """A switch whose frame has already passed applies from the next frame."""
    for stream in streams:
        stream.add("G", int.from_bytes(b"late", "big"))
        stream.add("D")
        old = Settings()
        new = random_settings(rng, "limits")
        stream.add("B", packed(old))
        stream.add("S", packed(old), packed(new), 0x100)
        for index in range(6):
            layers = random_layers(rng, new, 9)
            stream.item(SectorFrame(0x200 + index, layers, Flags(), 0), lambda number: new)
        stream.add("D")
        stream.add("B", packed(new))


def add_reset(streams, rng):
    """Reset in mid-traffic. The stream after it starts inside a frame, which is discarded."""
    for stream in streams:
        settings = Settings()
        stream.add("G", int.from_bytes(b"reset", "big"))
        stream.add("D")
        stream.add("B", packed(settings))
        stream.add("Z")
        for index in range(4):
            layers = random_layers(rng, settings, 14)
            for word in sector_frame_words(0x300 + index, layers, Flags(), 0):
                stream.add("W", word)
        stream.add("R", rng.randint(3, 60))
        tail = sector_frame_words(0x310, random_layers(rng, settings, 14), Flags(), 0)
        for word in tail[rng.randint(1, len(tail) - 1):]:
            stream.add("W", word)
        stream.add("W", sram_run_end(Flags(overflow=True), 3, 5))
        for index in range(5):
            layers = random_layers(rng, settings, 9)
            stream.item(SectorFrame(0x320 + index, layers, Flags(), 0), lambda number: settings)


def add_throughput(streams, rng, directory):
    """Back-to-back frames without gaps or back-pressure, measured against the model cost."""
    frames, timeline = read_case(directory)
    for stream in streams:
        stream.add("G", int.from_bytes(b"throughput", "big"))
        stream.add("D")
        stream.add("B", packed(Settings()))
        stream.add("P", 0)
    for repeat in range(4):
        for frame, sector in sorted(frames):
            words, _ = frames[(frame, sector)]
            item = parse_queue(words)[0]
            number = frame + 0x1000 * (repeat + 1)
            item = SectorFrame(number, item.layers, item.flags, item.missing)
            streams[sector].item(item, lambda number: Settings())
    for stream in streams:
        stream.add("D")
        stream.add("P", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--output", required=True)
    parser.add_argument("--frames", type=int, default=600, help="random frames per sector")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    streams = [Stream(sector) for sector in range(SECTORS)]
    names = sorted(name for name in os.listdir(arguments.cases)
                   if os.path.exists(os.path.join(arguments.cases, name, "matcher_out.txt")))
    for name in names:
        add_case(streams, os.path.join(arguments.cases, name), name)
    add_throughput(streams, rng, os.path.join(arguments.cases, "full_load"))
    add_random(streams, rng, arguments.frames)
    add_late_switch(streams, rng)
    add_reset(streams, rng)

    os.makedirs(arguments.output, exist_ok=True)
    for stream in streams:
        stream.write(os.path.join(arguments.output, f"sector{stream.sector}.txt"))
    print(f"cases {' '.join(names)}; {sum(s.frames for s in streams)} frames, "
          f"{sum(s.entries for s in streams)} entries")


if __name__ == "__main__":
    main()
