# Strip cluster and tracklet former

Production image of a 24-link strip cluster and tracklet former for the readout board of a
triggerless silicon strip tracker, on an LFE5U-85F-8 in CABGA554. The board receives 24 hybrid
links at 400 Mb/s, forms pulse-height-weighted clusters, builds six sector frames per 2 µs
frame, buffers them in two 1M x 36 SRAMs and forms stereo tracklets. Clusters, tracklets and one
end-of-frame word per sector and frame leave on 12 LVDS lanes with a forwarded clock.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, rules, settings, resets and register map |
| `doc/interface.rst` | what is seen at every port and register, timing budgets |
| `doc/pins.rst` | the frozen pin and bank plan |
| `doc/clocks.rst` | PLLs, clock domains, crossings and resets |
| `doc/budgets.rst` | every rate and latency budget, derived and checked by the model |
| `doc/queue_protocol.rst` | the SRAM queue protocol and its Murphi models |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog design, file list in `rtl/files.f` |
| `constraints/` | board pin constraints and clock constraints |
| `model/` | bit-exact Python model, case generator and figures |
| `tb/` | top-level testbench, unit testbenches, I/O primitive models |
| `formal/murphi/` | Murphi models of the queue protocol |
| `tests/cases/` | test inputs generated here (each file says so), pin-check cases |
| `scripts/` | pin check, flow stages, reports, planted faults |

## Running

The test command is

    make ci

It lints the RTL, runs the model's unit tests, the pin checks, the unit testbenches and the
top-level testbench, synthesises the whole design with `synth_ecp5`, packs it with
nextpnr-ecp5 and checks that the planted faults of `tests/mutations.csv` are caught. Listed known
misses (`tests/known_misses.txt`) are run and reported but do not fail it.

Other targets:

| Target | Runs |
|---|---|
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make model-figures` | the model's rate, latency and efficiency figures |
| `make release` | every full-size result from committed files: place and route on four seeds, reports, picture, bitstream, full-length runs |

Tools: yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, Python 3.11
with pytest. `.ci/run` installs what is missing and calls `make ci`.

`build/` holds every output and is never committed.

## Status

To be completed with the figures of the first full place and route.

## Known issues

To be completed.
