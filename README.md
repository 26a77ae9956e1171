# Eskilstuna-TSE

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel of a trapped-ion control
ASIC. It plays cubic-spline segments of frequency, amplitude and phase on each of its tones,
converts two phases a clock into samples through a quarter-wave table and a calibrated amplitude,
and sums the tones into two saturated 16-bit samples a clock (280 MS/s) for the DAC interface. It
is a flat IHP SG13G2 block at 140 MHz with an L-shaped outline around the DAC interface macro.

One RTL tree and one flow build two configurations. `tse` holds 2 tones and four SRAMs, a 256x64
queue and a 256x32 calibration table for each tone. `tse3`, the derivative at the planned 3
tones, holds six SRAMs in a wider L. Both outlines are frozen. `tse` is signed off on its layout
with the SRAMs' antenna diodes (run `d6`, signed by `s6`: SIGNOFF PASS, 29 passed), which the
strict antenna check of the GDS, with the SRAMs' own metal and gates, passes with no gate
reported. Release 1.0.2 is the earlier layout of `dual-4`, without those diodes, on which the
strict check was not run. `tse3` has been built by a clean `make signoff` to GDS, its views and
the whole sign-off, and is not signed off: its timing ECO stopped in its repair, so setup, hold
and three antenna nets remain open (below); the strict check reports no gate at an SRAM of it.

![layout of tse3](runs/layout_tse3.png)

The picture is `tse3` as routed in `d6`, with its six SRAMs named and the notch marked; `tse`'s
is `runs/layout.png`, also of `d6`.

## Targets and results

The run `d6` is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit `7cf87e4`,
with `flow/eco_incremental.tcl` of `4802754` put in before either ECO began (the two commits
differ in no other flow file), an empty `build/`, `tse` at 6 threads and `tse3` at 8 side by side.
It laid out both blocks with the SRAMs' antenna diodes and the router's model of the SRAMs' own
metal (Antennas at the SRAMs, below). `tse`'s sign-off in `d6` failed only `drc`, because nothing
failed any more under its pending row of `d5`'s Metal2 spacing miss, and `rebuilt`, on the views
of `dual-4`. With that row removed and `d6`'s views committed (`9c8d4e7`), `s6`, `signoff run
signoff/tse.toml --record` in `d6`'s checkout and build folder with those files, ended:

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

The `tse` column below is `d6` and `s6`. What follows is the history of `dual-4`, whose figures
the `tse3` column still gives.

Commit `233a629` repaired two faults of the one RTL tree, each found by a bench case that now
stands in the `clk_reset` and `underrun` runs: a calibration write is acknowledged at the edge at
which its SRAM writes, and the `RUN`/`HOLD` bit of `STATUS` follows the state one edge later
(`runs/rtl_repair.rst`). Both blocks were then laid out again. The run `dual-4` is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit `5a75fe9`, whose RTL, constraints and flow
are those of `233a629`, with an empty `build/`, `tse` at 6 threads and `tse3` at 8 side by side,
135 minutes in all. It rebuilt each block from the RTL to GDS at its frozen outline, wrote the
views, ran the own checks and `signoff run`. `tse` passed 28 checks and failed `rebuilt` only on
the views of the earlier block. The own checks failed the floorplan check on both blocks and the
SDC check's bad input on `tse3`, each a fault of the check, mended in commits `6a0a6bf` and
`1e7618f` (`runs/rtl_repair.rst`). With `dual-4`'s views, pictures and pending rows committed,
`signoff-4` is `make signoff SIGNOFF_ARGS=--record` of commit `ec52d31` in `dual-4`'s build
folder. Its RTL, constraints and layout scripts are those of `5a75fe9`, so it rebuilt no stage of
the layout and ran the views, the own checks and `signoff run` again, in 68 minutes. `tse` ended:

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `tse3`:

    SIGNOFF OPEN tse3 (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: lock, frozen, levels, faults, record

`release-7`, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of `ec52d31` with an empty
`build/`, rebuilt both blocks again and signed `tse` (release 1.0.2, doc/releases.rst):
`SIGNOFF PASS tse: 29 passed`, with the final DEF and netlist of `dual-4` byte for byte. `tse3`
ended as in `signoff-4`, with the same final DEF, in 154 minutes in all.

The figures below are those of `dual-4` and `signoff-4`, which agree. The lock check is not
applicable in a clone outside the project's tree; CI runs it. The sign-off figures are in
`runs/signoff.csv`, and the earlier passes of `tse3` in `runs/tse3_pass.rst`.

| target (specification) | limit | `tse` (`d6`, `s6`) | `tse3` (`dual-4`) |
|---|---|---|---|
| sample clock, slow corner, 5% OCV | 7.142 ns, setup slack >= 0 | +0.380 ns in func, +0.554 ns in shift | -0.413 ns (sign-off) in func, 121 endpoints, and in shift, 28 endpoints: the APB address into the read response |
| placed timing before the tree (`tse3`) | WNS within 5% of the period, -0.357 ns | not a limit of `tse` | -0.625 ns, missed (88 endpoints, the stream input's TLAST register) |
| hold, fast corner | slack >= 0 with 50 ps uncertainty | +0.036 ns | -0.020 ns (sign-off), 3 endpoints, scan shift paths into tone 0's phase accumulator; no ECO hold repair |
| slew, capacitance and fanout limits | none over | none over; SRAM outputs at most 55.69 fF against 64 fF; fanout at most 8, diodes counted as capacitance | 2 pins over the slew limit at the slow corner, 2.538 ns against 2.507 ns |
| antenna ratio | at most 200 | none over; the strict check of the GDS reports no gate | 2 nets over: 337.77 on Metal2, 203.46 on Metal3 (five antenna rounds after routing) |
| accumulator loops in one cycle | positive slack at sign-off's slow-corner parasitics | all 20 positive, worst +0.721 ns | all 30 positive, worst +0.238 ns; 20 of 30 spread over 300 um in one direction, up to 642.6 um (`handoff/tse3_loops.txt`) |
| trigger to first sample | at most 14 clocks, equal for every tone | 11 clocks, spread 0 | 11 clocks, spread 0 (bench; gate-level runs on the final netlist pass) |
| segment interval, preloaded queue | at most 8 clocks | 8 clocks | 8 clocks (bench) |
| outline | frozen at RTL freeze, never grows; a goal of the limits | 1337.28 x 1632.96 um, 2,183,725 um2 (goal at most 2,183,725 um2) | 2116.80 x 1632.96 um, 3,456,649.728 um2 (goal at most 3,456,650 um2), frozen with the RTL at `8db98b8` |
| starting utilization over the L | 54% | 54.3% placed | 54.1% placed, 60.6% with repair buffers and ties |
| SRAM output nets (`tse3`) | at most 100 um | not a limit of `tse` | at most 46.1 um (floorplan check on the routed block) |
| queue write register at its bay's mouth (`tse3`) | within 100 um | not a limit of `tse` | within, at most 75.1 um (floorplan check on the routed block) |
| global route | no overflow | 0 | 0 |
| SRAM clock lead over the registers, slow corner | at least 1.0 ns | 1.364 ns | 1.818 ns (clock report, routed) |
| clock-pin slew at typical | at most 150 ps | within (sign-off `clocks` passes) | within (sign-off `clocks` passes) |
| static IR drop per rail | 3% | 0.21% (2.56 mV) on VDD, 0.20% (2.45 mV) on VSS | 0.29% (3.46 mV) on VDD, 0.26% (3.15 mV) on VSS |
| DRC and LVS | clean | 0 violations (862 rules), LVS clean | 0 DRC violations, LVS clean, routing check clean |
| power on the workload run | (figure only) | 39.0 mW at the typical corner | 60.1 mW at the typical corner |
| planned size | about 32,000 cells (tse), about 50,000 (tse3), twice that at most | 36,623 logic cells, 44,775 from synthesis | 58,488 logic cells, 7,485 flops |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| mutants caught | 85% of all, 70% of control | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 |

## Antennas at the SRAMs

Sign-off's antenna check and the router's `check_antennas` read an SRAM from its LEF. On the GDS,
with the metal and gates inside the SRAMs, a gate breaks the kit's rule when its metal reaches
its driver or diode only over a higher layer: a clean build of `405a913` left one such net in
`tse3`, an address input of tone 2's queue SRAM at 243 on Metal2 against 200 (that build was not
repeated here). The kit's antenna deck passes such a net, since it counts any diffusion on the
net. The flow:

- puts an antenna diode beside each SRAM input pin and beside each gate that an SRAM output
  drives, after detailed placement, before global routing and in the ECO (`flow/diodes.tcl`),
  and the floorplan check holds each within 20 um; `tse3` holds each diode where its pass placed
  it (`TSE_DIODE_FIXED`), and its SRAM clock branch ends in a buffer a tone, so that every SRAM
  clock pin has room for its diode under the fanout limit of 8 (`TSE_SRAM_CLOCK_GROUP`);
- lowers each SRAM input's gate area in the router's model for the SRAM's own metal
  (`flow/sram_antenna.tcl`), so that `check_antennas` and its repair count it;
- in the ECO, renames the stock stages' diodes before removing any, since `repair_antennas`
  stops (signal 11) at a taken `ANTENNA_<n>` name, and places diodes once jumpers stop helping;
- runs the strict antenna check on the final GDS as an own check (`make own-antenna`,
  `scripts/antenna_strict.sh`): a run-time copy of the kit's deck in which a driver or diode
  protects a gate only from the metal that joins it; a cumulative ratio up to 220 may stand and is
  listed, anything over it fails.

Measured (`runs/antenna_strict.rst`):

- `d6`, `tse`: the strict check reports no gate (999 s); own checks 11 of 11; signed off in
  `s6`.
- `d6`, `tse3`: the strict check reports no gate at an SRAM. 6 gates are over, in three
  `sg13g2_a22oi_1` on the stream input's data nets, Metal3 222.33, 269.57 and 277.38 against 200:
  the three nets that `check_antennas` reports after the stock antenna rounds of detailed
  routing, which the ECO would have taken, had its repair not stopped (RSZ-0074). 2 gates of a
  clock gate stand at 200.98 on Metal4, within 220. The floorplan check failed `diodes`: the
  tree's and the antenna repair's legalizations had moved four diodes 20.0 to 26.7 um from their
  pins. `g1`, `tse3` to global routing at `887f8ec`, with the diodes held, kept the farthest at
  17.6 um; no layout of that commit has been routed further.
- `d5` (`dd31c11`, without the router's model): `tse` 2 gates over inside tone 0's queue SRAM on
  `A_ADDR[0]`, 228.55 on Metal2; `tse3` (its route before the ECO, four SRAM clock pins without a
  diode) 2 gates over on one stream input net, none at an SRAM.

Release 1.0.2 of `tse` is `dual-4`'s layout, from a flow without the diodes; the strict check was
not run on it here.

## Status

`tse`, closed: the specification and its review rounds, the bit-exact model, the full RTL with
the repair of `233a629`, the self-checking bench with the cases that found the two faults,
coverage and mutants, the constraints of both modes, the L floorplan frozen at 1337.28 x
1632.96 um (2,183,725 um2), placement, global and detailed routing, the incremental timing ECO,
GDS, DRC, LVS, sign-off's antenna check and IR drop, the SRAMs' antenna diodes with the strict
antenna check of the GDS (`d6`, `s6`), the project's own checks, the hand-off views and `make ci`.
Open: release 1.0.2 (`dual-4`) has no diodes and was not strict-checked; no release has been cut
of `d6`'s layout. Metal density not checked by sign-off, the integration trial's short nets (doc/integration.rst lists
every note of the sign-off run), and two review rows of both blocks with no bench case: an
acknowledge raised after `presetn` while a calibration write waits, and an access phase held
through `presetn` performed twice (doc/design_review.rst, R4-6 and R4-7).

`tse3`, closed: its top, design file and sign-off configuration with the locked limits, which hold
the frozen outline as a goal; the model, the bench and all 12 runs at three tones, bit-exact, with
coverage and mutants at the locked bars (doc/verification.rst); the design review rows DR14 to
DR22 (doc/design_review.rst); the floorplan designed from the data flow, with tone slices, shared
boxes, three bays, every SRAM output captured beside its pin and each queue's write register at
its bay's mouth, held by `scripts/check_floorplan.py` in CI and on the routed block; the RTL and
outline freeze (specification, Freeze); a clean `make signoff` of both blocks from one commit
(`dual-4`): `tse3` routed to GDS with no DRC, LVS or routing miss, its views in `handoff/`, and
the whole sign-off, whose open checks stand in `signoff/pending` with their figures.

`tse3`, open (each sign-off miss stands in `signoff/pending` with its figure):
- Setup -0.413 ns at the slow corner in func (121 endpoints) and shift (28), hold -0.020 ns at
  the fast corner (3 endpoints), two nets over the antenna ratio and two pins over the slew limit:
  the ECO stopped at its first repair move with GRT-0703 in `dual-4`, as it stopped in `dual-3`
  (signal 11 in `rsz::Resizer::stitchTrees`) and in nine modes tried on copies of `dual-3`'s
  route (`runs/tse3_pass.rst`, `eco3-a` to `eco3-i`). The worst setup path runs from
  `u_tse.u_apb.held_address[10]`, the net on which those trials met RSZ-0074.
- Placed timing before the tree missed its target in `dual-4` (-0.625 ns against -0.357 ns): the
  worst path is the stream input's TLAST register, not a path of the repair. `dual-3` placed the
  earlier RTL at -0.215 ns.
- 20 of the 30 accumulator loops spread over 300 um in one direction, up to 642.6 um, though all
  have positive slack (+0.238 ns at worst): the slices are 775 um tall and the placer keeps no
  cascade together (`handoff/tse3_loops.txt`).
- ABC times with the Liberty's wire-load model chosen by the design's area, the heavier one at
  three tones, so it buffers nearly every net of `tse3` (62,009 buffers against 8,148 in `tse`).
  The flow removes the buffers, but the upsizing that comes with them costs 5.0% of logic area and
  widened the frozen outline by 65.28 um; synthesis without wire loads was measured but is not in
  the flow (`runs/synthesis_wireload.rst`, study `synth-wl`).

## Using the repository

`BLOCK` selects the configuration (`tse` by default, or `tse3`); each builds in `build/BLOCK/`.

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow of `BLOCK` up to that stage; `make eco` repairs the routed block and reroutes only the nets it changed, and `make final` runs it before fill and GDS |
| `make signoff` | both blocks side by side from an empty `build/`, each to GDS, its views, its own checks and `signoff run signoff/BLOCK.toml` (`LEVELS=tse3` builds one; `LEVEL_CORES_tse` and `LEVEL_CORES_tse3` set the threads, 6 and 8; add `SIGNOFF_ARGS=--record` to record `runs/signoff.csv`); each block's log is `build/signoff_BLOCK.log` |
| `make own-checks` | loop report, clock report, GDS layer check, scan shift and four-state reset simulations, floorplan check, the Liberty, LEF and SDC checks of the views, the integration trial of the abstract, and the strict antenna check of the GDS (`make own-antenna`, about 15 minutes on `tse`) |
| `make views`, `make handoff` | Liberty at slow, typical and fast, the abstract LEF with antenna figures, the netlist, SPEF of the slow and fast corners, the resolved SDC of each mode at the slow and fast corners, and GDS in `build/BLOCK/views/`; the committed part in `handoff/` |
| `make picture` | the layout picture of the routed block, with the SRAMs named and the notch marked |
| `make ci` | the test command: for each block, sign-off of the sources (lock, design, bench, coverage, mutants) beside the flow through placement, `signoff run --early` on the placed database, the floorplan check and the strict antenna check on its two cases; both blocks side by side (`CI_CORES`, 7 threads each) |
| `make eco-reroute` | the former ECO (`flow/eco.tcl`): the same repair, then every wire removed and the stock routing stages run again; kept outside the chain and CI, and last run as the chain's ECO at commit `3b759f6` (`route-5`) |

CI covers both blocks in about 20 minutes on an idle machine (37.3 minutes on a clean clone of commit `e41e39f` with an empty HOME at 3 threads a block beside two layout runs, both blocks 5 of 5, `ci-9`; 16.1 minutes on a clean clone of commit `9aa6973` with an empty HOME, both blocks 4 of 4, `ci-8`; 15.5 minutes on `6a0a6bf`, `ci-7`; 17.3 minutes on `f730dae`, `ci-6`; 18 minutes on `71a26de`, runs/ci_placement.rst).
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
