# Murphi runs of the queue protocol

We ran the two models with rumur 2025.02.02 (Debian package), compiled with `cc -O2 -mcx16 -lpthread`, two verifier threads, `--pack-state off`, on the shared machine. `make model` runs both, `make model-planted` the planted bugs and `make model-cover` the reachability checks. `formal/murphi/check.sh` fails a run on any error, on a missing "No error found" line and on the 300 s limit.

## Final runs

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| queue_messages | 3,377,980 | 8,869,962 | 55 s | no error, liveness proved |
| queue_pipeline | 15,379,977 | 45,120,247 | 258 s | no error, no deadlock |

```
queue_messages: passed, 3377980 states in 55 s
queue_pipeline: passed, 15379977 states in 258 s
```

queue_pipeline takes 86 % of the five-minute limit. On a loaded machine it may time out, which fails the target rather than passing it.

## Planted bugs

Each row is a one-line edit of a copy in `build/murphi/planted`, listed in `formal/murphi/planted.tsv`. Every copy stopped on its expected error.

| Edit | Model | Stopped on |
|---|---|---|
| admission without the two-word reserve | messages | invariant "frame fits" |
| frame admitted while a run is open (the first protocol fault) | messages | frames missing without a reset |
| merge keeps the old flags | messages | lost flag of a frame in a run dropped |
| FIFO flush clears only the read pointer (DR-9) | messages | read of undefined value (stale word) |
| write three cycles after a read | pipeline | write data without bus turnaround |
| write granted in the turning cycle | pipeline | gw_n low during a read address |
| read credit ignores reads in flight | pipeline | invariant "read data always have room" |
| reads of uncommitted words | pipeline | read of undefined value |
| no rollback of a cut frame | pipeline | invariant "every frame reported" |

## Reachability

`formal/murphi/cover.tsv` adds an invariant that an event never happens, and the run must fail. All nine were reached: a run of two frames read by the matcher, a full queue with a run open, a frame cut by a wclk reset in `STORE`, both sectors requesting writes in one cycle, a write and a read waiting together, a read across the queue wrap, read data returning into a flushed read FIFO, a run passing the SRAM pipeline, and a rollback with a write of the cut frame still in the pipeline.

## Faults found and size cuts

The first message model stopped after 2.4 M states on "frames missing without a reset". A frame cut by a wclk reset left the manager in `DROP` with a run open, the next header skipped the frame boundary where runs were written, and the new frame was admitted ahead of the run. We added the rule that a frame is admitted only with no run open, and the run is written in `DECIDE`.

The next run stopped on "lost flag of a frame in a run dropped". The model's check counted a frame whose trailer was flushed by the reset. We restricted the check to frames outside the reset's loss range and recorded that a merge may cover such numbers.

Then the liveness property failed. A cut frame waits for a header that never came because the model's merger had run out of frames. We accepted the wait, since the real merger always sends the next frame, and allowed it in the drained condition.

With frames 1 to 5 the message model needed 27 M states and its liveness pass did not finish in 5 minutes, so we cut it to frames 1 to 4. The first pipeline model (three frames per sector, FIFO pointers, liveness) passed 23 M states without finishing. We replaced FIFO pointers by counts (the message model keeps the pointers and checks the flush), gave sector 0 two frames and sector 1 one, and replaced the liveness property, whose fixpoint took longer than the search, by stuttering deadlock detection and a bound on cycles without a grant. What the models leave out is listed in the specification's Queue protocol section.
