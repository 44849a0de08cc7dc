import argparse
import random
import statistics

from .efficiency import Score, score_frame
from .formats import HYBRIDS, ORIGIN_OWN, SECTOR_SPAN, SECTORS, record_fields
from .generator import AVERAGE, FULL, HIGH, Generator, frame_tokens
from .pipeline import run
from .sector import parse_queue
from .settings import ADDRESS_COMMIT, ADDRESS_MATCH
from .queue import FRAME_PERIOD, OUTPUT_RATE, QUEUE_WORDS, SRAM_RATE, SectorLoad, simulate

FRAMES = {AVERAGE.name: 2000, HIGH.name: 2000, FULL.name: 1000}
SEEDS = {AVERAGE.name: 1, HIGH.name: 2, FULL.name: 3}
BURST = 10e-3
OUTPUT_PER_FRAME = OUTPUT_RATE * FRAME_PERIOD
CYCLE_BOUNDS = {HIGH.name: 180, FULL.name: 320}
PROPOSED_WINDOWS = [(0, ADDRESS_MATCH + 1, 320), (0, ADDRESS_MATCH + 2, 24), (0, ADDRESS_COMMIT, 1)]
END_POSITION = 16  # full-load clusters on strips 0 and 767


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def measure(load, frames, seed, writes=()):
    generator = Generator(seed, load)
    generated = [generator.frame(0x100 + index) for index in range(frames + 1)]
    results = run([frame_tokens(frame) for frame in generated], writes)
    score = Score()
    sector_loads = []
    clusters = []
    copies = []
    words = []
    flagged = 0
    end_tracklets = 0
    for frame, result in zip(generated[1:], results):
        score.add(score_frame(frame.tracks, [matched.tracklets for matched in result.matcher]))
        words.append(len(result.output))
        flagged += result.flags.bits() != 0
        for hybrid in range(HYBRIDS):
            clusters.append(len(result.clusters[hybrid][0]))
        for sector in range(SECTORS):
            matched = result.matcher[sector]
            sram = result.sector_words[sector]
            records = [value for layer in matched_layers(result, sector) for value in layer]
            copies.append(sum(1 for value in records if record_fields(value)[0] != ORIGIN_OWN))
            sector_loads.append(SectorLoad(len(sram), len(matched.words) + 1, matched.cycles))
            end_tracklets += sum(1 for tracklet in matched.tracklets
                                 if tracklet.x0 <= END_POSITION or tracklet.x0 >= SECTOR_SPAN - 1 - END_POSITION)
    return {
        "load": load.name,
        "frames": frames,
        "clusters": statistics.mean(clusters),
        "dropped": sum(frame.dropped for frame in generated[1:]) / frames / HYBRIDS,
        "score": score,
        "cycles": [item.cycles for item in sector_loads],
        "words": words,
        "sram": [item.sram_words for item in sector_loads],
        "copies": statistics.mean(copies),
        "flagged": flagged,
        "sector_loads": sector_loads,
        "end_tracklets": end_tracklets,
    }


def matched_layers(result, sector):
    return parse_queue(result.sector_words[sector])[0].layers


def queue_run(burst_loads, average_loads, burst_frames, frames, seed):
    rng = random.Random(seed)
    table = {}

    def loads(frame, sector):
        key = (frame, sector)
        if key not in table:
            source = burst_loads if frame < burst_frames else average_loads
            table[key] = rng.choice(source)
        return table[key]

    return simulate(loads, frames)


def report(output):
    lines = []
    measured = {}
    for load in (AVERAGE, HIGH, FULL):
        figures = measure(load, FRAMES[load.name], SEEDS[load.name])
        measured[load.name] = figures
        cycles = figures["cycles"]
        score = figures["score"]
        lines += [
            f"## {load.name}",
            f"frames {figures['frames']}, seed {SEEDS[load.name]}, frames with a flag {figures['flagged']}",
            f"clusters per hybrid and frame {figures['clusters']:.2f}, "
            f"runs dropped by the hybrids per hybrid frame {figures['dropped']:.3f}",
            f"copies per sector frame {figures['copies']:.2f}",
            f"tracks {score.tracks}, found {score.found}, efficiency {score.efficiency:.4f}",
            f"tracklets {score.tracklets}, fakes {score.fakes}, fake rate {score.fake_rate:.4f}, "
            f"duplicates {score.duplicates}",
            f"matcher cycles per sector frame mean {statistics.mean(cycles):.2f}, "
            f"p99 {percentile(cycles, 0.99)}, max {max(cycles)}"
            + (f", bound {CYCLE_BOUNDS[load.name]}" if load.name in CYCLE_BOUNDS else ""),
            f"output words per frame mean {statistics.mean(figures['words']):.1f}, "
            f"p99 {percentile(figures['words'], 0.99)}, max {max(figures['words'])}, "
            f"fill {statistics.mean(figures['words']) / OUTPUT_PER_FRAME:.3f} of {OUTPUT_PER_FRAME:.2f}",
            f"SRAM words per sector frame mean {statistics.mean(figures['sram']):.2f}, "
            f"max {max(figures['sram'])}, accesses per device "
            f"{3 * 2 * statistics.mean(figures['sram']) / FRAME_PERIOD / 1e6:.2f} M/s "
            f"against {SRAM_RATE / 1e6:.1f} M/s",
            "",
        ]
        if load is FULL:
            other = score.fakes - figures["end_tracklets"]
            lines.insert(-4, f"tracklets on the hybrid-end clusters {figures['end_tracklets']}, "
                             f"fake rate without them {other / (score.tracklets - figures['end_tracklets']):.4f}")

    for load in (AVERAGE, FULL):
        figures = measure(load, FRAMES[load.name] // 2, SEEDS[load.name], PROPOSED_WINDOWS)
        score = figures["score"]
        lines.append(f"proposed windows (UV_WINDOW 320, Y_WINDOW 24) at {load.name}: "
                     f"efficiency {score.efficiency:.4f}, fake rate {score.fake_rate:.4f}, "
                     f"tracklets on the hybrid-end clusters {figures['end_tracklets']}, "
                     f"cycles mean {statistics.mean(figures['cycles']):.2f}")
    lines.append("")

    burst_frames = int(BURST / FRAME_PERIOD)
    latency, peak = queue_run(measured[FULL.name]["sector_loads"],
                              measured[AVERAGE.name]["sector_loads"], burst_frames,
                              3 * burst_frames, 5)
    average_latency, average_peak = queue_run(measured[AVERAGE.name]["sector_loads"],
                                              measured[AVERAGE.name]["sector_loads"], 0,
                                              burst_frames, 6)
    lines += [
        "## queue simulation",
        f"burst {BURST * 1e3:.0f} ms at full link load then average, {3 * burst_frames} frames",
        f"last burst frame latency {latency[burst_frames - 1] * 1e3:.3f} ms, "
        f"largest {max(latency) * 1e3:.3f} ms, bound 12 ms",
        f"peak queue occupancy {peak:.0f} words of {QUEUE_WORDS}",
        f"backlog cleared after frame {first_settled(latency, burst_frames)}",
        f"average load latency mean {statistics.mean(average_latency) * 1e6:.2f} us, "
        f"max {max(average_latency) * 1e6:.2f} us, bound 100 us, peak occupancy {average_peak:.0f} words",
    ]
    text = "\n".join(lines) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")


def first_settled(latency, burst_frames):
    settled = min(latency[:burst_frames // 10]) * 2
    for frame in range(burst_frames, len(latency)):
        if latency[frame] <= settled:
            return frame
    return "never"


def main():
    parser = argparse.ArgumentParser(description="Model figures for the budgets.")
    parser.add_argument("--output", default="build/model/figures.txt")
    arguments = parser.parse_args()
    report(arguments.output)


if __name__ == "__main__":
    main()
