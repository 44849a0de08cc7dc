# Out-of-context runs of the clusterer, router and sector path

All runs use `make sector-ooc-<top>`: yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 133`
on one thread. The target is 133 MHz, a third above wclk.

## One hybrid (`hybrid_path`, clusterer and router)

The first run failed at 103.7 MHz. The router checked the free space of its four FIFOs,
decided acceptance of the frame and counted the copies in one cycle. We register the
space check and keep one more entry free than a frame can use, so a one-cycle-old value
is always safe.

The second run failed at 106.5 MHz in the centroid, where the reciprocal product was
shifted, clamped to the piece span and added to the strip position in one cycle. We
split it into a quotient stage and a position stage.

The third run failed at 120.4 MHz in the router band compare (`12288 - BAND`, bin lookup
and copy limit in series). The lookup and the band compares now run on the cluster
stream before the router's input register. The strip adjacency test of the clusterer
now compares against a registered next strip instead of adding the piece size.

| Run | Fmax (MHz) | Critical path |
|---|---|---|
| 1 | 103.7 | router space check to copy counters |
| 2 | 106.5 | centroid shift, clamp and position |
| 3 | 120.4 | router band compare to copy counters |
| 4 | 136.7 | clusterer strip adjacency to centroid input |
| 5 | 153.3 | router route lookup (passes) |

```
Info: Max frequency for clock 'clk': 153.28 MHz (PASS at 133.00 MHz)
Info:              DP16KD:       2/    208     0%
Info:          MULT18X18D:       1/    156     0%
Info:          TRELLIS_FF:     530/  83640     0%
Info:        TRELLIS_COMB:    1066/  83640     1%
Info:        TRELLIS_RAMW:      44/  10455     0%
```

The two block RAMs are the reciprocal table of the clusterer and the router's own FIFO.
The multiplier is the centroid product.

## Whole path (`sector_path`)

This run failed. The routed result is 62.1 MHz.

```
ERROR: Max frequency for clock 'clk': 62.14 MHz (FAIL at 133.00 MHz)
Info:              DP16KD:      48/    208    23%
Info:          MULT18X18D:      24/    156    15%
Info:          TRELLIS_FF:   15708/  83640    18%
Info:        TRELLIS_COMB:   35694/  83640    42%
Info:        TRELLIS_RAMW:    1056/  10455    10%
```

The critical path (16.1 ns, 35 cells) lies inside the frame timer. It starts at the
registered rank of the scan, passes the round result, the arrival-slot subtraction, the
mismatch compare and the load decision, and ends at the enables of the lost-sync
counters through the close gating. The fix is to register the round result and the
load decision, so the load takes effect two cycles after the last candidate, with the
age of the completing header advanced to match. That change has not been made or run.
Paths between the mergers and the routers of neighbouring sectors have not been seen
yet because the timer path hides them.

## Resources against the estimates

Figures from yosys `stat` of each module synthesized alone (a CCU2C counts as two LUTs,
a DPR16X4 as two LUTs and one RAMW).

| Unit | Count | LUT4 | LUTs each | Total | Estimate |
|---|---|---|---|---|---|
| clusterer | 24 | 206 + 41 CCU2C + 8 DPR16X4 | 304 | 7,300 | 14,400 |
| router | 24 | 201 + 100 CCU2C + 36 DPR16X4 | 473 | 11,350 | |
| merger | 6 | 708 + 45 CCU2C | 798 | 4,790 | |
| router and merger | | | | 16,140 | 4,800 |
| frame timer and monitor | 1 | 4,135 + 520 CCU2C | 5,175 | 5,175 | 1,200 |

The clusterers are well inside their estimate, with one block RAM and one multiplier
each as planned. The routers and mergers are more than three times the estimate. Most
of a router goes to the 32-bit slot tags (count FIFO in LUT RAM and the stale compare)
and to the two 64-deep copy FIFOs in LUT RAM. The frame timer is four times its
estimate, mainly in the 24-way agreement scan and the per-slot outcome records.

## Not checked

- The whole path does not meet 133 MHz, see above.
- Hold and the merger-to-router paths across the die have not been examined.
