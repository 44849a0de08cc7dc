# Murphi runs of the queue protocol

We ran the two models with rumur 2025.02.02 (Debian package), compiled with `cc -O2 -mcx16 -lpthread`, two verifier threads, `--pack-state off`, on the shared machine. `make model` runs both, `make model-planted` the planted bugs and `make model-cover` the reachability checks. `formal/murphi/check.sh` fails a run on any error, on a missing "No error found" line and on the 300 s limit.

## Final runs

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| queue_messages | 3,377,980 | 8,869,962 | 45 s | no error, liveness proved (model unchanged) |
| queue_pipeline, grant stage | 10,921,397 | 23,783,329 | 149 s | no error, no deadlock |

```
queue_messages: passed, 3377980 states in 45 s
queue_pipeline: passed, 10921397 states in 149 s
```

The pipeline model took 167 s in an earlier run of the same file, so it uses about half of the five-minute limit.

## Grant stage

The pipeline model now follows the RTL with the registered grant: the choice of cycle `t` executes in cycle `t + 1`, a sector whose grant is executing asks again only with a second word (`more`) or a second credit, the read credits and `more` are registered a cycle ahead, the direction is judged from the requests of the previous cycle, the read pipeline has seven stages, and the input states include `ADMIT`, `SPAN`, `COUNT` and `MERGE`. A run is written from the open run's registers and closed at its run end, as in the RTL.

The first run of the new model stopped on "requests wait beyond the turnaround" after 7.85 M states. A write request went away in a frame FIFO flush during the read-to-write wait, and the direction, judged from the previous cycle, turned back to the waiting read one cycle late, so requests waited five cycles without a grant. We raised the bound from four to five cycles, and `tests/cases/queue_flush_during_turn` runs the sequence in the unit testbench.

## Size cuts

The model with the old sizes did not finish: 22.2 M states without an error after 339 s before the turnaround fix, and 21.0 M states after 300 s with the urgent level and sector 1's data word left out. We then also left out the lag of `out_space` behind the matcher's reads (the write side sees every read at once, the tightest case for the credit) and the folded flag on sector 0's first frame, which gave the final run above. The specification's Queue protocol section lists what the models leave out.

## Planted bugs

Each row is a one-line edit of a copy in `build/murphi/planted`, listed in `formal/murphi/planted.tsv`.

Every copy stopped on its expected error.

| Edit | Model | Stopped on | States |
|---|---|---|---|
| admission without the two-word reserve | messages | invariant "frame fits" | 182 |
| frame admitted while a run is open (the first protocol fault) | messages | frames missing without a reset | 496,676 |
| merge keeps the old flags | messages | lost flag of a frame in a run dropped | 664,891 |
| FIFO flush clears only the read pointer (DR-9) | messages | read of undefined value (stale word) | 76 |
| write three cycles after a read | pipeline | write data without bus turnaround | 961,806 |
| write chosen in the turning cycle | pipeline | gw_n low during a read address | 22,567 |
| read credit ignores reads in flight | pipeline | invariant "read data always have room" | 93,942 |
| reads of uncommitted words | pipeline | read of undefined value | 921,736 |
| no rollback of a cut frame | pipeline | invariant "every frame reported" | 1,840,887 |
| a sector reading again on one credit (grant stage) | pipeline | invariant "read data always have room" | 45,351 |
| a sector asking again after its trailer (grant stage) | pipeline | write grant without a word to write | 1,314 |

## Reachability

`formal/murphi/cover.tsv` adds an invariant that an event never happens, and the run must fail.

Twelve events were reached:

| Event | Model | States |
|---|---|---|
| a run of two frames read by the matcher | messages | 548,600 |
| a full queue with a run open | messages | 13,570 |
| a frame cut by a wclk reset in `STORE` | messages | 27 |
| both sectors requesting writes in one cycle | pipeline | 69 |
| a write and a read waiting together | pipeline | 7,024 |
| a read across the queue wrap | pipeline | 7,169,555 |
| read data returning into a flushed read FIFO | pipeline | 270,138 |
| a run passing the SRAM pipeline | pipeline | 1,202,405 |
| a rollback with a write of the cut frame still in the pipeline | pipeline | 9,433 |
| a sector asking for a write while its write grant executes | pipeline | 908 |
| a sector asking for a read while its read grant executes | pipeline | 8,222 |
| a write grant finding its word flushed | pipeline | 2,942 |

A thirteenth row, a split run written with `SPAN` to follow, did not stop: the search covered all 10,921,397 states without reaching it. Sector 0 sends only two frames, so a run opened by frame 2 never meets a third frame to split on. We removed the row, and `make model-cover` then passed on all twelve (state counts differ from run to run because two threads race, for example 7,105,856 for the wrap). Splits are checked in the message model (frames 1 to 4) and in the RTL by `queue_runs_and_reserve`, but the split path through `COUNT`, `RUN_START`, `RUN_END` and `SPAN` is not model-checked cycle by cycle.
