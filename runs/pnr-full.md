# Full-device place and route

## Run 1: first full netlist, stopped in routing

Netlist of the whole top level as it stood with the first matcher (four u and four v
candidates per cycle) replaced by the sequential one and the sector path before its area work.
Flow: `make synth` (yosys `synth_ecp5 -nowidelut`, 22 minutes) and `make pnr-only SEED=1`
with `--placer static` and the default router1.

```
Info:          DP16KD:     144/    208    69%
Info:      MULT18X18D:      48/    156    30%
Info:      TRELLIS_FF:   44077/  83640    52%
Info:    TRELLIS_COMB:   75856/  83640    90%
Info: SA placement time 1404.63s
Info: Max frequency for clock   '$glbnet$wclk': 52.78 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$wclk_r': 68.38 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock   '$glbnet$sclk': 67.12 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$mclk': 73.69 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock   '$glbnet$rclk': 75.83 MHz (PASS at 25.00 MHz)
```

The figures are the placer's estimates before routing. The static placer left 11 % of the
logic cells overlapping for hundreds of iterations and the annealing refinement took 23
minutes. router1 had routed 75,000 of 313,179 arcs after 13 minutes with its rip-up rate rising,
so the run was stopped. Nothing was routed, and no timing, hold or crossing figure of this run
stands.

Cause: at 90 % of the logic cells the placer cannot spread the design, and every unit's
out-of-context margin is lost to wire. The sector path alone takes about 31,400 cells (the
plan's estimate for the same units is about 20,400), and it is the only unit that did not reach
its out-of-context target (121 MHz against 133 MHz).

Fix for the next run: router2, a parallel placement refinement, and an area cut in the sector
path.
