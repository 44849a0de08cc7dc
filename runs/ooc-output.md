# Output framer out of context

The framer, its six sector buffers and the 12 lanes were synthesized alone
and placed out of context at 133 MHz, a third above wclk, to leave room for
the full design.

```
yosys -p "read_slang rtl/common/barwing_pkg.sv rtl/common/*.sv rtl/output/*.sv --top output_framer;
          synth_ecp5 -nowidelut -top output_framer -json output_framer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
             --json output_framer.json --freq 133
```

`make control-ooc` runs the same two commands into `build/control/ooc/`.

## Result

```
Info: Max frequency for clock 'clk': 134.57 MHz (PASS at 133.00 MHz)
Info:               DP16KD:       6/    208     2%
Info:           TRELLIS_FF:    2992/  83640     3%
Info:         TRELLIS_COMB:    5126/  83640     6%
Info:         TRELLIS_RAMW:     134/  10455     1%
```

The same netlist was placed with two more seeds:

| Seed | Fmax (MHz) |
|---|---|
| 1 (default) | 134.57 |
| 2 | 137.80 |
| 3 | 143.72 |

Synthesis gives 2,876 LUT4, 578 CCU2C, 134 TRELLIS_DPR16X4 and 6 DP16KD.
The remaining critical path runs from a sector's head register through the
32-bit comparison with the expected frame number into the action flags.

## How it got there

The first version decided every cycle from the descriptor memory of the
current sector: a distributed RAM read, a six-way multiplexer, two 32-bit
subtractions and the scheduler's next state, 78.7 MHz. Every step below
moved one stage of that or of a path it exposed into a register.

| Change | Fmax (MHz) | LUT4 |
|---|---|---|
| first version | 78.7 | 2,935 |
| head descriptor in a register, compared one cycle later | 98.9 | 3,218 |
| second register behind the sector block RAMs | 104.0 | |
| per-sector action flags, one-hot sector, remaining-word counter | 104.4 | 3,217 |
| full flags from pointer bits instead of subtraction | 110.2 | |
| registered room flags with one spare entry in the sector buffers | 121.0 | |
| first-frame scan at one sector every two cycles | 123.8 | |
| registered per-sector expected number, equality without carry chain | 140.1 | 3,318 |
| 8b/10b table stage once per word instead of once per lane | 133.1 | 2,857 |
| registered word entry in front of the table stage | 134.6 | 2,876 |

The comparison against the expected number can be registered because a
sector's expected number changes only when the scheduler leaves that sector,
and the scheduler does not come back to it for at least five cycles. After
the start, the scheduler waits two cycles for the flags to follow.

The encoders were the largest item. Each full encoder took 92 LUT4, 1,104
for the 12 lanes. The tables do not depend on the running disparity, so they
now run on the four bytes of each word as it enters the lanes, and each lane
keeps only the disparity stage.

## Open

- 2,876 LUT4 plus 134 distributed RAM slices is above the 2,500 LUT estimate
  of the plan for the framer. The descriptor memories (six of 8 x 83 bits)
  and the 32-bit comparisons are the next candidates.
- The scheduler moves at most one word per wclk cycle, 100 M words per
  second, against the lanes' 119.5 M (three words per period less the
  alignment periods). A simulation with all six inputs preloaded sent 7,103
  words in 7,125 cycles. At full load this gives about 200 words per frame
  against the matchers' 0.56 of the frame rate, so the matchers stay the
  slower stage.
- The margin at 133 MHz is 1.2 % on the default seed. Only the three seeds above were run.
- Input and output ports are not timed out of context. In the full design
  in_ready depends combinationally on in_data and feeds the crossing FIFO's
  read enable.
