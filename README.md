# Eskilstuna-TSE

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel of a trapped-ion control
ASIC. It plays cubic-spline segments of frequency, amplitude and phase on each of its tones,
converts two phases a clock into samples through a quarter-wave table and a calibrated amplitude,
and sums the tones into two saturated 16-bit samples a clock (280 MS/s) for the DAC interface. It
is a flat IHP SG13G2 block at 140 MHz with an L-shaped outline around the DAC interface macro.
`TONES` is 2, set from the first synthesis counts (specification, Size), so the block holds four
SRAMs: a 256x64 queue and a 256x32 calibration table for each tone. The block is routed to GDS
and signed off: its closing run ends SIGNOFF PASS.

![layout](runs/layout.png)

## Targets and results

The closing run, `release-5`, is `make signoff SIGNOFF_ARGS=--record` (10 threads) from a clean
checkout of commit `28f11fa` with an empty `build/`. It rebuilds the block from the RTL to GDS,
the timing ECO included, writes the views, passes the ten own checks and ends:

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in a clone outside the project's tree; CI runs it. Every figure
below comes from `release-5` (records in `runs/`, sign-off figures in `runs/signoff.csv`). Its
routed block is the layout of `release-3`, which signed release 1.0: the same DEF and netlist
byte for byte and the same GDS shapes, with the same 97 sign-off figures but a run time. Release
1.0.1 is commit `e79ab43` and changes only the hand-off views, their checks and the documents
against release 1.0 (`42b7a25`); doc/releases.rst lists each release by its commit. `release-6`,
the same `make signoff` from a clean checkout of `e79ab43`, ended SIGNOFF PASS with the same
database, figures, views and loop report. Commits after `28f11fa` change only records and
documents, except that `scripts/check_lef.py` merges the abstract's metal areas with KLayout
since `025ab59` (doc/views.rst). The RTL is the frozen one of commit `4166b32`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sample clock, slow corner, 5% OCV | 7.142 ns, setup slack >= 0 | +0.226 ns in func, +0.479 ns in shift; the flow's own timing equal to 0 ps on the 60 worst paths (`runs/correlation_release-3.txt`, the same block) | release-5 |
| hold, fast corner | slack >= 0 with 50 ps uncertainty | +0.040 ns | release-5 |
| slew, capacitance and fanout limits | none over | none over; every port buffered; SRAM outputs at most 54.2 fF against 64 fF | release-5 |
| antenna ratio | at most 200 | none over | release-5 |
| accumulator loops in one cycle | positive slack at sign-off's slow-corner parasitics | all 20 positive, worst +0.399 ns (phase accumulator of tone 0), `handoff/tse_loops.txt` | release-5 |
| trigger to first sample | at most 14 clocks, equal for every tone | 11 clocks, spread 0 | release-5 (bench) |
| segment interval, preloaded queue | at most 8 clocks | 8 clocks | release-5 (bench) |
| outline (goal) | bounding box at most 2,183,725 um2 | 2,183,725 um2 (1337.28 x 1632.96 um) | release-5 |
| starting utilization over the L | 54% | 54.2% placed (`scripts/check_floorplan.py`), 61.7% with the tree, repair buffers and ties | release-5 |
| global route in the SRAM channels | no overflow | 0 | release-5 |
| SRAM clock lead over the registers, slow corner | at least 1.0 ns | 1.783 ns | release-5 |
| clock-pin slew at typical | at most 150 ps | 93 ps | release-5 |
| static IR drop per rail | 3% | 0.25% (3.0 mV), at the chip straps' crossings | release-5 |
| DRC and LVS | clean | 0 violations over the kit's KLayout decks, LVS clean (the SRAMs' insides are the kit's and not checked) | release-5 |
| power on the workload run | (figure only) | 39.6 mW at the typical corner | release-5 |
| planned size | about 32,000 cells | 32,943 logic cells at 2 tones (49,755 at 3); 44,213 cells from the flow's synthesis | synth-count, release-5 |
| line and branch coverage | 90% | 100%, 100% | release-5 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 17 of 20 | release-5 |

## Status

Closed: the specification and its review rounds, the bit-exact model, the full RTL at 2 tones
(frozen at `4166b32`), the self-checking bench (12 runs, reset cases among them), coverage and
mutants, the constraints of both modes, the L floorplan with its outline frozen at 1337.28 x
1632.96 um (2,183,725 um2 of bounding box, 1,637,794 um2 over the L, 54.2% starting
utilization by `scripts/check_floorplan.py`), placement with each tone's SRAM logic in its own
bay, global routing without overflow, detailed routing, the incremental timing ECO as a stage of
the chain, GDS, DRC, LVS, antenna and IR drop, the flow timed on sign-off's parasitics (0 ps apart
on the 60 worst paths), the project's own checks, and `make ci`. The hand-off views read on
their own: each mode's SDC is resolved at the slow and fast corners and gives sign-off's slacks in
a plain OpenSTA session (`make sdc-check`), the abstract carries the antenna figures of every
signal pin and leaves the supply straps open on TopMetal1 (`make lef-check`), and an integration
trial places it on a chip of its own, joins 275 strap crossings, routes every pin and passes the
router's DRC and the antenna check (`make own-trial`). Sign-off compared all nine committed views
with the ones that `release-5` built.

Open:
- SRAM outputs drive up to 245 um of net (half-perimeter, 54.2 fF at the slow corner, under the
  64 fF limit): the bay fill places capture registers by target height at even utilization, not
  at their own pins.
- The worst setup path (+0.226 ns) ends at tone 1's queue write register, whose data muxes stand
  in the bar and drive into the bay. Labelling them as bay logic was not tried.
- The ECO's jumper-only antenna rounds placed no jumper on this block, and its single diode round
  met no second diode call, which once crashed the tool (`runs/eco_incremental.rst`).
- Metal density is not checked by sign-off's DRC, and the SRAMs' insides are the kit's.
- Equivalence leaves 20 compare points of the queues' SEC-DED decoders to random cycles, and is
  run with `scan_en` and `test_mode` at 0 only. doc/integration.rst lists every note of the
  sign-off run with what covers it.
- The integration trial routes short nets only and does not run the kit's DRC deck on the chip's
  straps and vias. The abstract's metal areas are checked against the DEF of the same database.

`signoff run signoff/tse.toml --release` on release-5's build passes too (record compared,
20 of 20):

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tse: 30 passed; not applicable: lock, frozen, levels, faults

That run left the kit's extra DRC rules out, by its own note, for a block of over 10,000 cells.
The DRC of the `make signoff` run runs them and took 1030 s against 362 s.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow up to that stage, in `build/tse/`; `make eco` repairs the routed block and reroutes only the nets it changed, and `make final` runs it before fill and GDS |
| `make signoff` | the whole chain from an empty `build/` to GDS, the views, the project's own checks and `signoff run signoff/tse.toml` (add `SIGNOFF_ARGS=--record` to record `runs/signoff.csv`) |
| `make own-checks` | loop report, clock report, GDS layer check, scan shift and four-state reset simulations, floorplan check, the Liberty, LEF and SDC checks of the views, and the integration trial of the abstract (`make own-trial`) |
| `make views`, `make handoff` | Liberty at slow, typical and fast (each in a session of its own), the abstract LEF with antenna figures, the netlist, SPEF of the slow and fast corners, the resolved SDC of each mode at the slow and fast corners, and GDS in `build/tse/views/`; the committed part in `handoff/` |
| `make picture` | the layout picture of the routed block, with the SRAMs named and the notch marked |
| `make eco-reroute` | the former ECO, which routes the whole block again after the repair (not in the chain) |
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan check |

The project needs these tools, as installed on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and
runs `make ci`. `build/` may be a link to a cache folder; every result is rebuilt from committed
files.

## Hand-off

`handoff/` holds the abstract LEF, the Liberty views at the slow, typical and fast corners, the
SDC of each mode at the slow and fast corners and the accumulator loop report of the routed block,
as written by `make handoff` (`handoff/README.rst` names the run). Each reads on its own: the SDCs
hold only resolved values and named objects and read in a plain OpenSTA session, and the abstract
carries the antenna figures of every signal pin and leaves the supply straps open on TopMetal1.
Sign-off rebuilds and compares them. The GDS, the netlist and the SPEF are written by `make views`
into `build/tse/views/` and are not committed. `doc/integration.rst` is written for the engineer
who places the block on the chip.

## Documents

- `doc/specification.rst`: formats, arithmetic, segment rules, pipeline, clocks, resets, size, freeze
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table and what covers each row
- `doc/verification.rst`: model, bench runs, reset cases, coverage, mutants and the project's own checks
- `doc/integration.rst`, `doc/views.rst`: placing the block on the chip, and how each view is checked
- `doc/releases.rst`: each release by its commit, with what changed and the run that signed it
- `doc/implementation.rst`: floorplan, bays, power grid, clock tree, scan, parasitics, routing, ECO, loop report and constraints
- `runs/`: the run table, run records, layout picture and report excerpts
