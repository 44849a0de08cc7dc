# Strip cluster and tracklet former

Production image of a 24-link strip cluster and tracklet former for the readout board of a
triggerless silicon strip tracker, on an LFE5U-85F-8 in CABGA554. The board receives 24 hybrid
links at 400 Mb/s, forms pulse-height-weighted clusters, builds six sector frames per 2 µs
frame, buffers them in two 1M x 36 SRAMs and forms stereo tracklets. Clusters, tracklets and one
end-of-frame word per sector and frame leave on 12 LVDS lanes with a forwarded clock.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, rules, settings, resets, register map and queue protocol |
| `doc/interface.rst` | what is seen at every port and register, timing budgets |
| `doc/pins.rst` | the frozen pin and bank plan |
| `doc/clocks.rst` | PLLs, clock domains, crossings and resets |
| `doc/budgets.rst` | every rate and latency budget, derived and checked by the model |
| `doc/floorplan.rst` | block RAM and multiplier sites and why they are where they are |
| `doc/queue_protocol.rst` | the SRAM queue protocol and its Murphi models |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of the runs that decided something, failed ones too |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog design, file list in `rtl/files.f` |
| `constraints/` | board pin constraints, clock constraints and the floorplan script |
| `model/` | bit-exact Python model, case generator and figures |
| `tb/` | top-level testbench, unit testbenches, I/O primitive models |
| `formal/murphi/` | Murphi models of the queue protocol |
| `tests/cases/` | test inputs generated here (each file says so), pin-check cases |
| `scripts/` | pin check, flow stages, reports, planted faults, CI runner |

## Running

The test command is

    make ci

It lints the RTL, runs the model's unit tests, the pin checks, the unit testbenches and the
top-level testbench, synthesises the whole design with `synth_ecp5`, packs it with nextpnr-ecp5
and checks that the planted faults of `tests/mutations.csv` are caught. Targets listed in
`tests/known_misses.txt` are run and reported as misses with their reason; every other failure
fails the run. `.ci/run` installs what is missing and calls `make ci`.

| Target | Runs |
|---|---|
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make model-figures` | the model's rate, latency and efficiency figures |
| `make synth`, `make pnr SEED=n` | synthesis and place and route of the whole device |
| `make release` | every full-size result from committed files: CI, model figures, Murphi, place and route on four seeds, timing, crossing and picture reports, bitstream, line coverage, netlist smoke test, four-state run |
| `make <unit>-ooc` | out-of-context timing of one unit (`link`, `sector`, `match`, `buffer`, `control`) |

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, Python 3.11 with pytest, and rumur for `make model`. `build/` holds every output and
is never committed.

## Status

Model figures are from commit 0ec0311 (`runs/model-figures.md`). Top-level and unit simulation
results and the CI run are from commit 85ed3b1. Place-and-route figures name their run in
`runs/pnr-full.md`; run 7 used the netlist of commit 85ed3b1 and the floorplan and flow as
committed (seeds 2 to 5).

Met:

- Pin plan for every port, checked against the Trellis database, with bad-constraint cases
  (`make pins-check pins-test pins-smoke`).
- The full-width top level (24 receivers, 24 clusterers, sector path, two buffer managers with
  full-size queues, six matchers, framer, register bus, every crossing) matches the model word
  for word in all six model cases (basic, DR-1 edges, lost links, pulled cable, full load,
  settings change) in Verilator with serial links, SRAM models and the lane receiver. A soft
  reset of wclk, wclk_r, sclk, mclk or rclk alone in mid-traffic keeps every frame number once
  per sector, with flagged words where data were lost (cases `resets` and `reset_rclk`), and a
  hold beyond the fill of a reduced queue leaves every frame once per sector with the overflow
  flag (case `hold_long`).
- The whole device places and routes from `make pnr` with the committed floorplan, in 24 to 28
  minutes of routing per seed. In run 7 wclk (102.2 to 105.8 MHz), wclk_r (119.1 to 128.5 MHz)
  and rclk (67.8 to 69.6 MHz) are met on all four seeds and sclk (128.5 and 130.0 MHz) on seeds
  4 and 5. Hold is met on every clock and seed (0.327 ns or more). Every clock crossing is
  synchronised and within its bound on seeds 2, 4 and 5 (`scripts/crossing_report.py`; read
  capture from sclk_shift to sclk 1.41 to 1.66 ns against 4.0 ns). mclk was met on every seed of
  run 6 (108.8 to 119.6 MHz) with the read FIFOs of SRAM A one row lower. ecppack packs the
  routed configuration (run 5, seed 4, 1.77 MB compressed).
- A four-state run in Icarus shows no unknown lane, clock, SRAM control or MISO output after
  reset (`make tbtop-icarus CASE=basic`, 40 µs, and the full case with all 12 checks).
- Bit-exact model: matcher loop 83.0 cycles per sector frame at 1.5 times the average against
  180, 212.3 at full link load against 320, last frame of a 10 ms full-load burst 4.14 ms
  against 12 ms, latency at the average 4.8 µs against 100 µs, output fill 0.669 at the average
  (`runs/model-figures.md`).
- Queue protocol model-checked in Murphi, 3.4 M and 10.9 M states, eleven planted bugs caught
  (`runs/murphi.md`).
- Unit testbenches written from the specification pass for the centroid, clusterer, frame
  checker, receiver, sector path (including the timer's tie rule), matcher, buffer manager,
  framer, register bus and crossing library.
- Out of context, a third above the clock: link receiver 162 to 164 MHz, matcher 136 to 142 MHz,
  buffer manager 168 to 183 MHz, framer 135 and 144 MHz (`runs/ooc-*.md`).
- Planted faults in `tests/mutations.csv` (a centroid constant, a frame-checker condition and a
  link I/O standard) are each caught in CI.

Open (see Known issues): no run meets every clock at once. Run 7 misses mclk on every seed and
sclk on two of four.

## Known issues

| Item | Reason |
|---|---|
| mclk and sclk not met together | Run 7: mclk 77.6 to 86.4 MHz against 90, sclk 120.7 to 130.0 MHz against 125 (met on seeds 4 and 5). With the read FIFOs of SRAM A beside their controller, sclk passes but matcher 0's input logic is pulled to the top row and mclk's critical path crosses the die twice (9.9 ns of routing). With them one row lower (run 6) mclk passes on every seed and sclk misses by 0.02 to 0.7 ns on the controller's read credit. The fix is a read credit from a registered free space, which the queue protocol must first allow (`runs/pnr-full.md`, run 7). |
| sclk reset assertion over its bound on one seed | Run 7 seed 3: the asynchronous assertion of the sclk reset reaches its synchroniser 8.01 ns after the source against the crossing report's 8.00 ns bound. |
| Area above the plan | 69,594 logic cells (83 %) against the requirements' estimate of 51,400. Sector path about 23,400 out of context against about 20,400 for the same units, receivers about 14,100 against 13,200, framer about 5,000 against 2,500, buffer managers about 6,100 against 3,000, frame timer about 4,150 against 1,200. |
| router2 does not converge | At 82 % of the logic cells router2's overuse falls to about 1,900 wires and then grows again even with the floorplan, so the flow uses router1 (24 to 40 minutes per seed). Seed 1 stalled in routing in run 6, so the committed seed is 2. |
| Floorplan departs from the architecture | The block RAMs do not leave room for two matchers per multiplier row, so all six lie along the lowest row (`doc/floorplan.rst`, review row DR-4). |
| Sector path out of context 105 to 125 MHz against 133 MHz | Worst paths come from the spread of the frame timer and the 24 hybrid paths (`runs/ooc-cluster.md`). |
| SRAM sustained budget | 88.63 M accesses per second per device at full load if reads ran at the write rate, against 87.5 M. The output limits reads to 75.7 M in operation. |
| Full-length runs, coverage, netlist smoke test | Targets exist in `make release` but have not been run. The netlist smoke test needs a MULT18X18D simulation model that the repository does not have. |
| Four-state run is X-optimistic | Icarus takes an unknown `if` or `?:` condition as known, so a register without reset that only chooses between equal values is not caught. The 40 µs run of `make release` ends before frame 0 and covers idle traffic only. |
| Bitstream from make | `make bitstream` needs a place and route that meets timing, so the bitstream so far was packed by hand from run 5. |
| Matcher late flag can be false | A frame queued behind an overflow run can start in a matcher before the run's end-of-frame word leaves. If the run holds the commit frame and the later frame is past it, the matcher reports the switch as late although the commit was in time. Only STATUS `[3]` is affected, and no test covers the case. Frames lost to a reset before the switch also make it late, as on wclk. |
| Out-of-context hold and port timing | Not analysed for any unit. |
| Rule-1 timer load can be missed | If a group's header phases spread over nearly 200 cycles, only the 2 ms fallback loads the timer. |
| Timer fallback postponed by a flapping link | A fallback round in which any header turns recent or stale never loads, so a link that does so in every round postpones the fallback. |
| Merger deadline | A merger still busy at the next close misses that close without a flag; the worst case is estimated at 175 of 200 cycles and not measured. |
| Stray SRAM access at start-up | The SRAM pin registers start at zero before sclk runs, so ce_n, adsc_n and gw_n are low for a moment and address 0 can be accessed once. Address 0 is written before it is read. |
| Frame-number wrap in the framer at top level | The 32-bit gap rule is checked by the model test only; no RTL test drives a gap beyond 65,536 frames. |
| rclk reset test reaches few frames | The five later rclk resets of `tbtop-reset-rclk` fall after the last frame of its case, because a model case holds at most 60 frames. |
