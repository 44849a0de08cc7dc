from collections import deque
from dataclasses import dataclass, field

FRAME_PERIOD = 2e-6
STEP = 0.25e-6
SRAM_RATE = 125e6 * 0.70  # accesses per second and device
MATCHER_CLOCK = 90e6
MATCHER_PIPELINE = 16  # cycles per frame beside the loop (assumed)
OUTPUT_RATE = 120e6 * 255 / 256  # words per second less alignment periods
SLOT_CLOSE = 1.6e-6  # slot close after the end of the frame period
FRONT_LATENCY = 2.0e-6  # receive, cluster and crossing FIFOs (assumed)
OUTPUT_FIFO_WORDS = 512  # per sector (assumed)
QUEUE_WORDS = 349525
SECTORS = 6


@dataclass
class SectorLoad:
    sram_words: int
    output_words: int
    cycles: int


@dataclass
class Matcher:
    reading: object = None  # [frame, load, words left]
    ready: deque = field(default_factory=deque)
    loop: object = None  # [frame, load, seconds left]
    fifo: deque = field(default_factory=deque)  # (frame, words)
    fifo_words: int = 0


def simulate(loads, frames):
    """Frame-level queue simulation. loads(frame, sector) gives a SectorLoad.

    Returns the output start time of every frame less the time of its last input word, and
    the largest queue occupancy in words."""
    device_capacity = SRAM_RATE * STEP
    output_capacity = OUTPUT_RATE * STEP
    writes = [deque(), deque()]  # per device: [sector, frame, words left]
    queues = [deque() for _ in range(SECTORS)]  # written frames: (frame, load)
    occupancy = [0] * SECTORS
    peak = 0
    matchers = [Matcher() for _ in range(SECTORS)]
    framer_frame, framer_sector, framer_left = 0, 0, None
    output_start = {}
    next_input = 0
    step = 0
    credit = 0.0

    while framer_frame < frames:
        now = step * STEP

        # sector frames written after their slot closes
        while next_input < frames and (next_input + 1) * FRAME_PERIOD + SLOT_CLOSE <= now:
            for sector in range(SECTORS):
                load = loads(next_input, sector)
                writes[sector // 3].append([sector, next_input, load.sram_words, load])
            next_input += 1

        # SRAM devices, writes first
        for device in range(2):
            budget = device_capacity
            while writes[device] and budget > 0:
                job = writes[device][0]
                used = min(budget, job[2])
                job[2] -= used
                budget -= used
                occupancy[job[0]] += used
                if job[2] <= 1e-9:
                    writes[device].popleft()
                    queues[job[0]].append((job[1], job[3]))
            active = True
            while budget > 1e-9 and active:
                active = False
                for sector in range(3 * device, 3 * device + 3):
                    matcher = matchers[sector]
                    if matcher.reading is None and not matcher.ready and queues[sector]:
                        frame, load = queues[sector].popleft()
                        matcher.reading = [frame, load, load.sram_words]
                    if matcher.reading is not None and budget > 1e-9:
                        used = min(budget, matcher.reading[2], device_capacity / 3)
                        matcher.reading[2] -= used
                        occupancy[sector] -= used
                        budget -= used
                        active = True
                        if matcher.reading[2] <= 1e-9:
                            matcher.ready.append(matcher.reading)
                            matcher.reading = None
        peak = max(peak, max(occupancy))

        # matcher loops
        for matcher in matchers:
            seconds = STEP
            while seconds > 0:
                if matcher.loop is None:
                    if not matcher.ready:
                        break
                    frame, load, _ = matcher.ready[0]
                    if matcher.fifo_words + load.output_words > OUTPUT_FIFO_WORDS and matcher.fifo:
                        break
                    matcher.ready.popleft()
                    matcher.loop = [frame, load, (load.cycles + MATCHER_PIPELINE) / MATCHER_CLOCK]
                used = min(seconds, matcher.loop[2])
                matcher.loop[2] -= used
                seconds -= used
                if matcher.loop[2] <= 1e-15:
                    frame, load, _ = matcher.loop
                    matcher.fifo.append((frame, load.output_words))
                    matcher.fifo_words += load.output_words
                    matcher.loop = None

        # framer in frame and sector order
        credit = min(credit + output_capacity, output_capacity)
        while credit > 0 and framer_frame < frames:
            matcher = matchers[framer_sector]
            if framer_left is None:
                if not matcher.fifo or matcher.fifo[0][0] != framer_frame:
                    break
                framer_left = matcher.fifo[0][1]
                if framer_sector == 0:
                    output_start[framer_frame] = now + (1 - credit / output_capacity) * STEP
            used = min(credit, framer_left)
            framer_left -= used
            credit -= used
            if framer_left <= 1e-9:
                _, words = matcher.fifo.popleft()
                matcher.fifo_words -= words
                framer_left = None
                framer_sector += 1
                if framer_sector == SECTORS:
                    framer_sector = 0
                    framer_frame += 1
        step += 1

    latency = [output_start[frame] - (frame + 1) * FRAME_PERIOD + FRONT_LATENCY
               for frame in range(frames)]
    return latency, peak

