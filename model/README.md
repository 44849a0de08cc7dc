# Bit-exact model

The model follows the specification step by step, from the link characters of every hybrid to the
32-bit output words. The RTL must match it word for word. It is plain Python 3.11 and needs only
pytest for its tests (`tests/requirements.txt`).

| Module | Content |
|---|---|
| `formats` | sizes, records, SRAM words, output words and matcher output entries |
| `settings` | staged registers, commit list and active settings per frame number |
| `link` | link characters of one frame and the frame checker |
| `centroid` | runs, six-strip pieces, centroid and the reciprocal table |
| `sector` | routing table, boundary copies, slot outcome, layer stores and sector frame words |
| `matcher` | tracklet loop and loop cost |
| `framer` | matcher output, frame order, gap words and overflow runs |
| `pipeline` | the whole chain on a list of frame periods |
| `generator` | tracks, charge sharing, noise, dead strips and the three loads |
| `efficiency`, `queue`, `figures` | tracklet scoring, frame-level queue simulation and the budget figures |
| `cases` | testbench cases in `tests/cases/` |

| Target | Action |
|---|---|
| `make model-test` | unit tests in `model/tests/` |
| `make model-cases` | rewrite `tests/cases/` (fixed seeds, so the files only change with the model) |
| `make model-figures` | budget figures into `build/model/figures.txt` (about two minutes) |

## Reciprocal table

The clusterer divides with a 1,024 x 18-bit table indexed by the weight sum `W` (entry 0 unused).
With `L` the bit length of `W`, entry `W` is `ceil(2^(L + 16) / W)` and the offset is
`((32 M + W) * entry) >> (L + 17)`. This equals `floor((32 M + W) / (2 W))` for every `W` up to
1,023 and every `32 M + W` below 2^16. `test_centroid.py` checks all `W` in 1 to 762 and `M` in
0 to 1,905.

## Case files

Every case is a folder under `tests/cases/`. Text files start with one comment line beginning
with `#`, which readers skip. Numbers are hexadecimal unless noted.

| File | One line per | Fields |
|---|---|---|
| `links.txt` | frame period and hybrid | period (decimal), hybrid (decimal), then 80 tokens `Dhh`, `Khh` or `E`, or the single token `OFF` |
| `settings.txt` | register write | period (decimal), `write`, 4-digit address, 8-digit value |
| `expected.txt` | output word | 8 digits, in lane order |
| `clusters.txt` | hybrid frame with a header and an end of frame, from period 1 on | period and hybrid (decimal), header frame number (4 digits), truncated and invalid (0 or 1), then each kept cluster as 4 digits (`[14]` long, `[13:0]` position) |
| `sector_frames.txt` | sector frame | frame number (8 digits), sector (decimal), then the SRAM words (9 digits) in order |
| `matcher_out.txt` | sector frame | frame number (8 digits), sector (decimal), then the matcher output entries (9 digits) |

`meta.json` gives the number of periods, the first and last output frame, the number of output
words, a note, and per output frame the flags (invalid data first), the six missing-layer masks,
the tracklets and the loop cost per sector.

Period 0 is the first frame period after every receiver is aligned, so the testbench sends idles
before it. The timer loads in period 0 and that slot gives no output, so the first output frame
is the period 0 header number plus one. A link marked `OFF` is held low. Register writes are
made in their period before the headers. Words of frames after the last period are not
compared.

## Limits

The model raises `NotExact` instead of guessing where the output depends on timing that it does
not model: fewer than 13 agreeing headers in period 0, a timer reload, a link that comes back
after `OFF` (its realignment time), four code errors within 64 characters, or a frame that does
not end in its period. Commits must name a frame after the previous commit and no write may
meet a busy commit. A run that is open when the frame checker finds an error is closed at the
error and kept, like any run at the end of a frame.
