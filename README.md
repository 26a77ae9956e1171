# Eskilstuna-TSE

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel of a trapped-ion control
ASIC. It plays cubic-spline segments of frequency, amplitude and phase on each of its tones,
converts two phases a clock into samples through a quarter-wave table and a calibrated amplitude,
and sums the tones into two saturated 16-bit samples a clock (280 MS/s) for the DAC interface. It
is a flat IHP SG13G2 block at 140 MHz with an L-shaped outline around the DAC interface macro.

One RTL tree and one flow build two configurations. `tse`, released as 1.0.1, holds 2 tones and
four SRAMs, a 256x64 queue and a 256x32 calibration table for each tone. `tse3`, the derivative
at the planned 3 tones, holds six SRAMs in a wider L, and its RTL and outline are frozen. Only
`tse` is signed off. `tse3` has been built by a clean `make signoff` to GDS, its views and the
whole sign-off, routed clean (DRC, LVS, antenna and the electrical and clock checks pass), and is
not signed off: its timing ECO stopped with a crash of the tool, and setup and hold misses remain
(below).

![layout of tse3](runs/layout_tse3.png)

The picture is `tse3` as routed in `dual-3`, with its six SRAMs named and the notch marked;
`tse`'s is `runs/layout.png`.

## Targets and results

The run `dual-3` is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
`3b025b5` with an empty `build/`, `tse` at 6 threads and `tse3` at 8 side by side, 149 minutes in
all. It rebuilds each block from the RTL to GDS, writes the views, runs the own checks and
`signoff run`. `tse` ended:

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

`tse` came out as release 1.0.1's block: the placed, clock-tree and pre-ECO routed databases, the
final DEF and netlist are the same bytes as `release-6`'s, the GDS has the same shapes (`strmcmp`),
and the eight hand-off views, the loop report and the recorded figures are unchanged. Its figures
are therefore those of `release-5`, which signed release 1.0.1 (doc/releases.rst), and the `tse`
column gives them with that run's name. The lock check is not applicable in a clone outside the
project's tree; CI runs it.

`dual-3` placed `tse3` at -0.215 ns before the tree, routed it globally without overflow and in
detail to 0 violations in five iterations, with five rounds of antenna repair after it (64
minutes). The ECO's first repair move crashed the tool, so the routed database went to fill and
GDS as it was (`TSE_ECO_KEEP_ROUTE`). Sign-off of `tse3` ended SIGNOFF FAIL, with `slack` OPEN
under its pending row, `rebuilt` failing on the committed views of the earlier pass, and routing,
antenna, DRC, LVS, clocks and electrical failing only on their pending rows, which no longer had a
miss under them and were removed. With this run's views and the rows committed (commit `8f77341`),
`signoff run signoff/tse3.toml --only rebuilt,slack,antenna,electrical,clocks,routing,lvs,drc`
with its own `--out` on the same block passed seven and left `slack` OPEN ("SIGNOFF PARTIAL tse3
(not signed off): 7 passed; open: slack"). The earlier passes `dual-2` and `pass3-2` and the runs
between them are in `runs/tse3_pass.rst` and `runs/tse3_placement.rst`, the sign-off figures in
`runs/signoff.csv`.

| target (specification) | limit | `tse` (release-5) | `tse3` (`dual-3`) |
|---|---|---|---|
| sample clock, slow corner, 5% OCV | 7.142 ns, setup slack >= 0 | +0.226 ns in func, +0.479 ns in shift | -2.055 ns (sign-off), 98 endpoints: tone 2's `flag_sel_n_q` to `trig_drop_event` through a chain of rebuffer cells that the tree's repair strung; -0.612 ns in shift (23 endpoints, the APB address into the read response) |
| placed timing before the tree (`tse3`) | WNS within 5% of the period, -0.357 ns | -0.093 ns (grt-2) | -0.215 ns (`dual-3`, the database of `place3-e` byte for byte) |
| hold, fast corner | slack >= 0 with 50 ps uncertainty | +0.040 ns | -0.078 ns (sign-off), 55 endpoints, scan shift paths into the segment buffers; -0.090 ns at the slow corner; no ECO hold repair |
| slew, capacitance and fanout limits | none over | none over; SRAM outputs at most 54.2 fF against 64 fF | none over |
| antenna ratio | at most 200 | none over | none over (five antenna rounds after routing, 245 diodes) |
| accumulator loops in one cycle | positive slack at sign-off's slow-corner parasitics | all 20 positive, worst +0.399 ns | all 30 positive, worst +1.052 ns; 19 of 30 spread over 300 um in one direction, up to 595.8 um (`handoff/tse3_loops.txt`) |
| trigger to first sample | at most 14 clocks, equal for every tone | 11 clocks, spread 0 | 11 clocks, spread 0 (bench; gate-level runs on the final netlist pass) |
| segment interval, preloaded queue | at most 8 clocks | 8 clocks | 8 clocks (bench) |
| outline | frozen at RTL freeze, never grows | 1337.28 x 1632.96 um, 2,183,725 um2 (goal) | 2116.80 x 1632.96 um, 3,456,649.728 um2, frozen with the RTL at `8db98b8` |
| starting utilization over the L | 54% | 54.2% placed | 54.0% placed, 57.5% with repair buffers and ties (`place3-e`, the same database) |
| SRAM output nets (`tse3`) | at most 100 um | up to 245 um (not a limit of `tse`) | at most 41.4 um (floorplan check on the routed block) |
| queue write register at its bay's mouth (`tse3`) | within 100 um | not a limit of `tse` | within, at most 74.7 um (floorplan check on the routed block) |
| global route | no overflow | 0 | 0 (`dual-3`) |
| SRAM clock lead over the registers, slow corner | at least 1.0 ns | 1.783 ns | 1.954 ns (clock report, routed) |
| clock-pin slew at typical | at most 150 ps | 93 ps | within (sign-off `clocks` passes) |
| static IR drop per rail | 3% | 0.25% (3.0 mV) | 0.25% (3.0 mV) on VDD, 0.28% (3.35 mV) on VSS |
| DRC and LVS | clean | 0 violations, LVS clean | 0 DRC violations, LVS clean, routing check clean |
| power on the workload run | (figure only) | 39.6 mW at the typical corner | 60.2 mW at the typical corner |
| planned size | about 32,000 cells (tse), about 50,000 (tse3), twice that at most | 36,258 logic cells, 44,213 from synthesis | 58,586 logic cells, 7,480 flops (frozen RTL) |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% (commit `3b1e0bd`) |
| mutants caught | 85% of all, 70% of control | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 (commit `3b1e0bd`; CI passes the bars on `3bd4581`) |

## Status

`tse`, closed: the specification and its review rounds, the bit-exact model, the full RTL (its
netlist unchanged since `4166b32`: the derivative's RTL changes sit behind `ROTATION_PRESUM`,
which only `tse3` sets), the self-checking bench, coverage and mutants, the constraints of both
modes, the L floorplan frozen at 1337.28 x 1632.96 um (2,183,725 um2), placement, global and
detailed routing, the incremental timing ECO, GDS, DRC, LVS, antenna and IR drop, the project's
own checks, the hand-off views and `make ci`. Open, unchanged from release 1.0.1: SRAM output nets
up to 245 um (54.2 fF against 64 fF), the worst setup path into tone 1's queue write register,
metal density not checked by sign-off, 20 equivalence points of the SEC-DED decoders left to
random cycles, and the integration trial's short nets (doc/integration.rst lists every note of
the sign-off run).

`tse3`, closed: its top, design file and sign-off configuration with the locked limits; the model,
the bench and all 12 runs at three tones, bit-exact, with coverage and mutants at the locked bars
(doc/verification.rst); the design review rows DR14 to DR22 (doc/design_review.rst); the floorplan
designed from the data flow, with tone slices, shared boxes, three bays, every SRAM output captured
beside its pin and each queue's write register at its bay's mouth, held by
`scripts/check_floorplan.py` in CI and on the routed block; placed timing within 5% of the period
before the tree (-0.215 ns); the RTL freeze with the outline (specification, Freeze): W x H =
2116.80 x 1632.96 um, a bounding box of 3,456,649.728 um2; a clean `make signoff` of both blocks
from one commit (`dual-3`): `tse3` routed to GDS with no DRC, LVS, antenna, routing, electrical
or clock-check miss, its views in `handoff/`, own checks 10 of 10, and the whole sign-off, whose
one open check stands in `signoff/pending` with its figures; the register box's crowding, found
to be the placer's overlapping regions (`runs/tse3_pass.rst`); output port buffers that keep the
logic's net names (commit `ca4f581`); the cause of ABC's buffers at three tones
(`runs/synthesis_wireload.rst`).

`tse3`, open (each sign-off miss stands in `signoff/pending` with its figure):
- Setup -2.055 ns at the slow corner (98 endpoints) and -0.612 ns in shift, hold -0.078 ns at the
  fast corner (55 endpoints): the ECO stopped. Its first repair move crashed the tool (signal 11
  in `rsz::Resizer::stitchTrees`, from the buffer-removal move), and eight other modes tried on
  copies of the same route stopped at their first move too (`runs/tse3_pass.rst`, `eco3-a` to
  `eco3-i`). The worst path runs through a chain of rebuffer cells that the tree's repair strung;
  removing such chains after the tree (`cts3-e`) mended that path but left 242 endpoints failing
  at global route, so it is not in the flow.
- 19 of the 30 accumulator loops spread over 300 um in one direction, up to 595.8 um, though all
  have positive slack (+1.052 ns at worst): the slices are 775 um tall and the placer keeps no
  cascade together (`handoff/tse3_loops.txt`).
- The frozen outline is not yet a goal in the locked limits of `tse3`; the smallest whole-number
  goal on the bounding box that the outline meets is 3,456,650 um2.
- ABC times with the Liberty's wire-load model chosen by the design's area, the heavier one at
  three tones, so it buffers nearly every net of `tse3` (62,080 buffers against 7,949 in `tse`).
  The flow removes the buffers, but the upsizing that comes with them costs 5.0% of logic area and
  widened the frozen outline by 65.28 um; synthesis without wire loads was measured but is not in
  the flow (`runs/synthesis_wireload.rst`, study `synth-wl`).

## Using the repository

`BLOCK` selects the configuration (`tse` by default, or `tse3`); each builds in `build/BLOCK/`.

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow of `BLOCK` up to that stage; `make eco` repairs the routed block and reroutes only the nets it changed, and `make final` runs it before fill and GDS |
| `make signoff` | both blocks side by side from an empty `build/`, each to GDS, its views, its own checks and `signoff run signoff/BLOCK.toml` (`LEVELS=tse3` builds one; `LEVEL_CORES_tse` and `LEVEL_CORES_tse3` set the threads, 6 and 8; add `SIGNOFF_ARGS=--record` to record `runs/signoff.csv`); each block's log is `build/signoff_BLOCK.log` |
| `make own-checks` | loop report, clock report, GDS layer check, scan shift and four-state reset simulations, floorplan check, the Liberty, LEF and SDC checks of the views, and the integration trial of the abstract |
| `make views`, `make handoff` | Liberty at slow, typical and fast, the abstract LEF with antenna figures, the netlist, SPEF of the slow and fast corners, the resolved SDC of each mode at the slow and fast corners, and GDS in `build/BLOCK/views/`; the committed part in `handoff/` |
| `make picture` | the layout picture of the routed block, with the SRAMs named and the notch marked |
| `make ci` | the test command: for each block, sign-off of the sources (lock, design, bench, coverage, mutants) beside the flow through placement, `signoff run --early` on the placed database and the floorplan check; both blocks side by side (`CI_CORES`, 7 threads each) |

CI covers both blocks in about 20 minutes (17.3 minutes on a clean clone of commit `f730dae` with an empty HOME, both blocks 4 of 4, `ci-6`; 17.0 minutes on `8f77341`, `ci-5`; 18 minutes on `71a26de`, runs/ci_placement.rst).
It leaves out what follows placement: the clock tree, routing, the ECO, GDS, the views, the own
checks that need the routed block and the whole sign-off, which `make signoff` runs.

The project needs these tools, as installed on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and
runs `make ci`. `build/` may be a link to a cache folder; every result is rebuilt from committed
files.

## Hand-off

`handoff/` holds, for each block, the abstract LEF, the Liberty views at the slow, typical and
fast corners, the SDC of each mode at the slow and fast corners and the accumulator loop report
of the routed block, as written by `make handoff` (`handoff/README.rst` names the runs). Each reads
on its own: the SDCs hold only resolved values and named objects and read in a plain OpenSTA
session, and the abstract carries the antenna figures of every signal pin and leaves the supply
straps open on TopMetal1. Sign-off rebuilds and compares them. The GDS, the netlist and the SPEF
are written by `make views` into `build/BLOCK/views/` and are not committed. Each block's cell is
named after it in every view. `doc/integration.rst` is written for the engineer who places the
block on the chip, and gives each block's outline and notch.

## Documents

- `doc/specification.rst`: formats, arithmetic, segment rules, pipeline, clocks, resets, size, the three-tone derivative, freeze
- `doc/interface.rst`: ports, registers and the outcome where requests meet, for both blocks
- `doc/design_review.rst`: the review tables and what covers each row
- `doc/verification.rst`: model, bench runs, reset cases, coverage, mutants and the project's own checks
- `doc/integration.rst`, `doc/views.rst`: placing a block on the chip, and how each view is checked
- `doc/releases.rst`: each release by its commit, with what changed and the run that signed it
- `doc/implementation.rst`: floorplan, bays, the placement of `tse3`, power grid, clock tree, scan, parasitics, routing, ECO, loop report and constraints
- `runs/`: the run tables, run records, layout pictures (`runs/layout.png` is `tse`'s) and report excerpts
