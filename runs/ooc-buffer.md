# Out-of-context run of one buffer manager

We timed `buffer_manager` alone with `make buffer-ooc`: yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 167`. The 167 MHz target is a third above the 125 MHz sclk. `sram_phy` is not in this run because its registers belong in the I/O cells, which only the top level has.

## Results

| Version | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax |
|---|---|---|---|---|---|---|
| first | 1,526 | 571 | | 1,123 | 0 | 57.57 MHz |
| plain round-robin pick, address and free registers | | | | | 0 | 92.05 MHz |
| pointers moved on the grant | 1,651 | 618 | 3,153 | 1,192 | 0 | 98.73 MHz |

```
Info: 	          TRELLIS_FF:    1192/  83640     1%
Info: 	        TRELLIS_COMB:    3153/  83640     3%
ERROR: Max frequency for clock 'clk': 98.73 MHz (FAIL at 167.00 MHz)
```

The target is not met, and the figure is also below the 125 MHz sclk itself.

## Cause

The first version computed the round-robin choice with a modulo on 32-bit sums, which became two carry chains, and added the queue base to the offset after the grant. We replaced the choice by a table, kept SRAM addresses, free space and a `ready > 0` flag in registers, and moved the pointers on every grant, with the word check only selecting a rollback.

The remaining path runs from the read credit compare (`inflight < out_space`) through the direction and grant logic, which has a large fanout, into `in_ready` and the table updates, 10.1 ns in all. Every request, the grant and its effect on the tables sit in one cycle. The fix is a grant register: requests are computed one cycle ahead from registered state and the grant takes effect one cycle later, with a sector just granted needing two words or two credits to be granted again. That changes the pipeline that the Murphi model checks, so it has to be modelled again before the RTL changes.

The logic is also about twice the plan's 1,500 LUTs per manager. Most of it is the 32-bit run registers and their compares, the 19 and 20-bit pointers and counters of three sectors, and the 36-bit word multiplexers.

## Unchecked

The run has no I/O timing, and the SRAM interface budget (capture window, sclk_shift phase, capture to sclk path) is written down in the Queue protocol section but not timed. Only one seed was run.

The RTL passed the eight `tests/cases/queue_*` descriptions in a local Verilator smoke testbench with a pipelined SRAM model and pin checks for turnaround, `gw_n` and DQ contention. The testbench is not committed. Two mutants (a write three cycles after a read, a frame admitted with a run open) made it fail.
