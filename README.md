# Eskilstuna-TSE

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel of a trapped-ion control
ASIC. It plays cubic-spline segments of frequency, amplitude and phase on each of its tones,
converts two phases a clock into samples through a quarter-wave table and a calibrated amplitude,
and sums the tones into two saturated 16-bit samples a clock (280 MS/s) for the DAC interface. It
is a flat IHP SG13G2 block at 140 MHz with an L-shaped outline around the DAC interface macro.

One RTL tree and one flow build two configurations. `tse`, released as 1.0.1, holds 2 tones and
four SRAMs, a 256x64 queue and a 256x32 calibration table for each tone. `tse3`, the derivative
at the planned 3 tones, holds six SRAMs in a wider L, and its RTL and outline are frozen with its
first full pass. Only `tse` is signed off: `tse3` was placed, given its clock tree and routed
globally, and its detailed routing had not ended when this commit was made.

![layout of tse](runs/layout.png)

## Targets and results

Both blocks were built by the run `dual-1`: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `13020bb` with an empty `build/`, `tse` at 6 threads and `tse3` at 8 side by
side. It rebuilds each block from the RTL to GDS, the timing ECO included, writes the views, runs
the own checks and `signoff run`. `tse` ended:

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

`tse3` stopped at global route (GRT-0232 in the incremental route after repair), was continued
from its clock-tree database with the repair at global route left to the ECO (commit `3bd4581`,
no earlier stage changed), routed globally without overflow, and was in detailed routing when
this commit was made (`runs/tse3_pass.rst`).

`tse` came out as release 1.0.1's block: the placed, clock-tree and pre-ECO routed databases, the
final DEF and netlist are the same bytes as `release-6`'s, the GDS has the same shapes (`strmcmp`),
and the eight hand-off views and the recorded figures are unchanged. Its figures are therefore those of
`release-5`, which signed release 1.0.1 (doc/releases.rst), and the `tse` column gives them with
that run's name. The lock check is not applicable in a clone outside the project's tree; CI runs
it. Sign-off figures are in `runs/signoff.csv`, the records of `tse3`'s pass in
`runs/tse3_pass.rst` and `runs/tse3_placement.rst`.

| target (specification) | limit | `tse` (release-5) | `tse3` (dual-1) |
|---|---|---|---|
| sample clock, slow corner, 5% OCV | 7.142 ns, setup slack >= 0 | +0.226 ns in func, +0.479 ns in shift | -1.142 ns at global route (crossing into the register file), -0.582 ns register to register; not routed |
| placed timing before the tree (`tse3`) | WNS within 5% of the period, -0.357 ns | -0.093 ns (grt-2) | -0.564 ns (place3-m), missed by 0.21 ns |
| hold, fast corner | slack >= 0 with 50 ps uncertainty | +0.040 ns | +0.048 ns at global route |
| slew, capacitance and fanout limits | none over | none over; SRAM outputs at most 54.2 fF against 64 fF | not judged (not routed) |
| antenna ratio | at most 200 | none over | none left after the global route's repair; not judged on a routed block |
| accumulator loops in one cycle | positive slack at sign-off's slow-corner parasitics | all 20 positive, worst +0.399 ns | 30 loops found; not timed on a routed block (-0.067 ns at global route) |
| trigger to first sample | at most 14 clocks, equal for every tone | 11 clocks, spread 0 | 11 clocks, spread 0 (bench, commit `8db98b8`) |
| segment interval, preloaded queue | at most 8 clocks | 8 clocks | 8 clocks (bench) |
| outline | frozen at RTL freeze, never grows | 1337.28 x 1632.96 um, 2,183,725 um2 (goal) | 2116.80 x 1632.96 um, 3,456,649.728 um2, frozen with the RTL at `8db98b8` |
| starting utilization over the L | 54% | 54.2% placed | 54.0% placed, 57.6% with repair buffers and ties, 61.2% at global route |
| SRAM output nets (`tse3`) | at most 100 um | up to 245 um (not a limit of `tse`) | at most 44.7 um (place3-m) |
| queue write register at its bay's mouth (`tse3`) | within 100 um | not a limit of `tse` | within (place3-m) |
| global route | no overflow | 0 | 0 (dual-1) |
| SRAM clock lead over the registers, slow corner | at least 1.0 ns | 1.783 ns | 1.802 ns at global route |
| clock-pin slew at typical | at most 150 ps | 93 ps | not measured (not routed) |
| static IR drop per rail | 3% | 0.25% (3.0 mV) | not run |
| DRC and LVS | clean | 0 violations, LVS clean | not run |
| power on the workload run | (figure only) | 39.6 mW at the typical corner | not run |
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
`scripts/check_floorplan.py` in CI; the first full pass to GDS and the whole sign-off; the RTL
freeze with the outline (specification, Freeze): W x H = 2116.80 x 1632.96 um, a bounding box of
3,456,649.728 um2.

`tse3`, open (each sign-off miss stands in `signoff/pending` with its figure):
- Placed timing: -0.564 ns before the tree against -0.357 ns. The worst paths run through tone
  2's SEC-DED decoder, from the stream pins to the stream input, which now stands above the bays'
  mouths, 780 um below its pins, and into the register file's read response from the bays.
- The first full pass: detailed routing had not ended, so the ECO, GDS, the views, the own checks
  on the routed block, power and the whole sign-off of `tse3` have not run, so `signoff/pending`
  holds the pass and the placed timing as the project's own rows (`tse3_full_pass`,
  `tse3_placed_wns`) and no sign-off row of `tse3` yet. Its hand-off views are not in `handoff/`;
  its placed outline is drawn in `runs/layout_tse3_placed.png`.
- Setup at global route: -1.142 ns on the crossing from the APB address into the register file's
  flags and -0.582 ns register to register, with 2.5 ns or more on every SRAM path.
- The register box was congested enough to stop the incremental global route (GRT-0232); the
  repair at global route is skipped for `tse3`, so its timing rests on the ECO.
- The frozen outline joins the locked limits of `tse3` as a goal on the bounding box; the smallest
  whole-number goal that the outline meets is 3,456,650 um2.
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

CI covers both blocks in about 20 minutes (18 minutes on commit `71a26de`, runs/ci_placement.rst).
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
