# Out-of-context timing of the tracklet matcher

One `tracklet_matcher` (SECTOR 0) is synthesized alone and placed and routed out of context at 120 MHz, a third above mclk. `make match-ooc` runs yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`) on seeds 1 to 4, two at a time. No allow-fail option is used, so a seed that misses 120 MHz fails the target.

## Cause

The first matcher compared four u and four v candidates per x pair in parallel and was word for word with the model at 125 to 130 MHz. It took 7,941 logic cells, 5,031 flip-flops and 9 DP16KD per matcher, so six of them (about 47,600 cells) and the rest of the plan did not fit the 83,640 LUT device. The parallel engine bought nothing, because the loop cost stays far below the specification's bounds without it.

## Fix

The loop is now sequential and walks one (u, v) pair per cycle, u in the outer and v in the inner loop, with a running best under a strict less-than, which gives the tie order of the fixed-point rules for free. Each x0 reads the layer 3 bin table for its x3 span, and each scanned x3 goes through the window check, two multipliers for the projections and the layer 1 and 2 bin tables before its pairs. Two more multipliers give yu and yv in the pair pipeline. The loader and output queue are unchanged.

The stores moved into three block RAMs. Layer 0 and layer 3 share one, layer 1 shares one with the layer 2 bins, and layer 2 shares one with the layer 1 and 3 bins, because the loader writes a record and a bin word of the same layer in one cycle. The tracklet queue is now 16 entries of distributed RAM, and the loop waits for room before each x3 and the frame end. Every path that read a store ahead of time is gone, and with it the copies of the stores.

The loop cost in the specification is rewritten for the sequential loop (4 cycles per frame, 5 per own x0, 7 per scanned x3 and one per (u, v) pair of the scanned bins), and the model counts exactly that.

## Result

| Figure | Parallel loop | Sequential loop |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 7,941 | 2,137 |
| Flip-flops | 5,031 | 1,514 |
| Distributed RAM (TRELLIS_RAMW) | 197 | 21 |
| DP16KD | 9 | 4 |
| MULT18X18D | 10 | 4 |
| Fmax seed 1 (MHz) | 129.60 | 145.16 |
| Fmax seed 2 (MHz) | 125.19 | 129.62 |
| Fmax seed 3 (MHz) | 130.24 | 141.06 |
| Fmax seed 4 (MHz) | 126.92 | 136.00 |

All four seeds meet 120 MHz after routing. Six matchers now take about 12,800 logic cells against 10,800 LUTs in the plan's estimate.

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          MULT18X18D:       4/    156     2%
Info: 	          TRELLIS_FF:    1514/  83640     1%
Info: 	        TRELLIS_COMB:    2137/  83640     2%
Info: 	        TRELLIS_RAMW:      21/  10455     0%
Info: Max frequency for clock 'clk': 129.62 MHz (PASS at 120.00 MHz)
Info: 2.02 ns logic, 5.70 ns routing
```

The worst path of seed 2 is in the loader, from the layer register through the output queue fill count to the enable of the record counts of a cut frame.

## Loop cycles

`make model-figures` gives these loop cycles per sector frame with the default settings.

| Load | Mean | 99th percentile | Maximum | Bound on the mean |
|---|---|---|---|---|
| average | 58.96 | 126 | 204 | |
| 1.5 times average | 83.03 | 148 | 205 | 180 |
| full link load | 212.30 | 314 | 394 | 320 |

The 1.5 times average bound is met by a factor of 2.2 and the full-load bound by a factor of 1.5. At full load the copies of the hybrid-end clusters and the tracks give about 13 scanned x3 and 54 pairs per frame, and the fixed cycles per x0 and x3 are about half of the cost. The queue simulation still finds the output to be the slowest stage (4.140 ms for the last frame of a 10 ms burst).

A testbench outside the repository compared the output entries word for word with `model.framer.matcher_output` and `matcher_entries` on 44 random streams (frames with random and limit settings, overflow runs, settings switches, dense frames, input gaps, output holds, long holds that fill the tracklet queue and resets in mid-traffic). It also compared the busy cycles of every frame, less the cycles held for tracklet room, with the model's cost. All passed, and a flipped expected entry and a cost one cycle too high were each reported as failures.

## Open points

- The loop cost at full link load is 212 cycles per frame, 2.4 µs at 90 MHz, so the matchers alone clear only about 0.85 of full-load frames. The output, at 0.71, stays the slower stage, but the matchers no longer have the wide margin they had.
- A dense frame (all records of a layer inside one window) costs up to about 63 x 63 pairs for each x3, far more than the parallel loop. Such frames are not expected at the specified loads and end in overflow runs through the queue.
- nextpnr-ecp5 reports setup only, so hold was not checked out of context. yosys does not pack the multiplier pipeline registers, so each product is registered in the fabric.
- The committed cases in tests/cases record the old loop cost in meta.json (`matcher_cycles`), so the model's case test fails until `make model-cases` rewrites them. Nothing else in them changes.
- `make unit-match` builds its testbench against this matcher but stops at the first header of every sector (0 passed, 6 failed), as it did with the parallel loop. Its driver tests `in_ready` after the clock edge that takes a word, when the loader has already moved on and lowered it, so it waits for ever on a word that was taken.
