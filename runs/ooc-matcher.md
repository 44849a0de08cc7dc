# Out-of-context timing of the tracklet matcher

One `tracklet_matcher` (SECTOR 0) is synthesized alone and placed and routed out of context at 120 MHz, a third above mclk. `make match-ooc` runs yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`) on seeds 1 to 4, two at a time. No allow-fail option is used, so a seed that misses 120 MHz fails the target.

## Result

All four seeds meet 120 MHz after routing. The mean is 128.0 MHz and the worst seed gives 125.2 MHz.

| Seed | Fmax after routing (MHz) |
|---|---|
| 1 | 129.60 |
| 2 | 125.19 |
| 3 | 130.24 |
| 4 | 126.92 |

| Resource | Used | Estimate per matcher |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 7,941 | 1,800 LUTs |
| of which LUT4 | 3,633 | |
| of which CCU2C (two cells each) | 1,154 | |
| Distributed RAM (TRELLIS_DPR16X4) | 197 | |
| Flip-flops | 5,031 | |
| DP16KD | 9 | 6 |
| MULT18X18D | 10 | 12 |

```
Info:          DP16KD:       9/    208     4%
Info:      MULT18X18D:      10/    156     6%
Info:      TRELLIS_FF:    5031/  83640     6%
Info:    TRELLIS_COMB:    7941/  83640     9%
Info:    TRELLIS_RAMW:     197/  10455     1%
Info: Max frequency for clock 'clk': 125.19 MHz (PASS at 120.00 MHz)
```

The worst path of seed 2 is the lookahead read of the v store, which runs from a cursor register through the second copy of the store and the window compare into a flag register. It is 2.0 ns logic and 6.0 ns routing.

```
Info:   clk-to-q  0.40  0.40 Source loop.cursor_v_TRELLIS_FF_Q_32_DI_..._TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.65 Source loop.v_ahead_store.g_bank[7].memory.0.0$DPRAM_COMB0.F
Info:      logic  0.18  7.87 Source loop.ahead_v_LUT4_Z.F
Info:      setup  0.00  7.99 Source loop.ahead_v_q_TRELLIS_FF_Q.DI
```

## Cause and fix

The first version reached 73 to 78 MHz. Its worst path was the candidate issue step, which read the u and v stores at the current group, compared the record after the group with the window edge, decided the next group and loaded about two hundred registers, 13.7 ns in all. The x3 scan had the same shape. We first precomputed every next state (store rows, lane selects, count checks) as cursor registers and refilled the issue stage from registered queue occupancy, which gave 85 to 91 MHz.

The step decision still contained a store read. We now decide every step from a registered flag that tells whether a further group exists. The flag for the group after the next one is read while the current group issues, from a second copy of the u and v stores at index + 8 and from a four-bank x3 store at index + 2. The flag of the first group of every x3 (and of the first x3 of every x0) comes from block RAM copies of layers 1 to 3, read in the projection and x0 pipelines. This costs three block RAMs and 64 distributed RAM cells but takes the store out of both loops.

Block RAM clock-to-out is 4.1 to 4.3 ns on this part, so every block RAM output now goes straight into a register. The FIFOs on block RAM got a fabric head register, and the run switch check moved onto registered values. The 16-way minimum over the candidate pairs was split into one comparison level per stage. The remaining loader paths were cut by registering the store writes, the output queue push and the bank choice, and by a three-record input buffer that takes a word from registered state only.

| Step | Change | Fmax seed 1 / 2 (MHz) | Logic cells | DP16KD |
|---|---|---|---|---|
| 1 | first version | 73.1 / 78.4 | 5,907 | 6 |
| 2 | cursor registers, queue refill from registered occupancy | 85.1 / not run | 7,059 | 6 |
| 3 | registered queue room, biased positions at word input | 87.5 / 91.1 | 7,060 | 6 |
| 4 | u and v lookahead, 12-bit pair distance, one output queue | 96.3 / 102.4 | 7,266 | 8 |
| 5 | x3 lookahead with four banks and a layer 3 copy | 104.9 / 106.5 | 7,536 | 9 |
| 6 | one comparison level per stage in the minimum | 99.1 / 102.9 | 7,380 | 9 |
| 7 | lookahead flag registered, frame bit in every bank row | 101.6 / 97.9 | 7,464 | 9 |
| 8 | register after the store copies, run switch from registers | 103.2 / 107.6 | 7,473 | 9 |
| 9 | fabric head on block RAM FIFOs, registered store writes | 116.2 / 123.1 | 7,500 | 9 |
| 10 | compare every lookahead bank, registered queue push | 125.4 / 119.5 | 7,877 | 9 |
| 11 | registered bank choice, three-record input buffer | 120.5 / 121.7 | 7,949 | 9 |
| final | step 11 after lint clean-up, seeds 1 to 4 | 129.6 / 125.2 (130.2, 126.9) | 7,941 | 9 |

## Loop cycles

The issue stage spends, per sector frame, the loop cost of the specification minus 3 cycles (one cycle closes the frame instead of four), provided that no x3 has more than four u and more than four v records in its scan. For such an x3 it walks every pair of u and v groups, ceil(gu / 4) x ceil(gv / 4) cycles instead of the larger of the two. A frame started in an idle loop reaches its first issue cycle 24 cycles after the start, and its frame end enters the tracklet queue 11 cycles after its last issue cycle. The next frame's first 24 cycles run under the current frame's issue when both are loaded.

A testbench outside the repository compared the output entries word for word with `model.framer.matcher_output` and `matcher_entries` on 38 random streams (frames, overflow runs, settings switches, dense frames, input gaps, long output holds and resets in mid-traffic), and compared the issue cycles of every frame with the figure above. All passed. On uniform frames with the default settings at 9, 11 and 14 own clusters per layer the pair walk never adds a cycle, and the model's mean loop cost is 13.2, 15.4 and 18.9 cycles.

## Open points

- The logic is 4.4 times the estimate. Six matchers would take about 47,600 cells, and with the rest of the plan the device total would be about 88,200 of 83,640. The pair distances and the 16-way minimum are the largest part.
- Nine block RAMs per matcher instead of six, 54 for six matchers against 36 in the plan.
- The pair walk exceeds the specification's loop cost whenever both gu and gv exceed four, which happens in dense frames.
- nextpnr-ecp5 reports setup only, so hold was not checked out of context. The multipliers have no internal pipeline registers because yosys does not pack them.
