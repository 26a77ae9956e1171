# Eskilstuna-TSE

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel of a trapped-ion control
ASIC. It plays cubic-spline segments of frequency, amplitude and phase on each of its tones,
converts two phases a clock into samples through a quarter-wave table and a calibrated amplitude,
and sums the tones into two saturated 16-bit samples a clock (280 MS/s) for the DAC interface. It
is a flat IHP SG13G2 block at 140 MHz with an L-shaped outline around the DAC interface macro.
`TONES` is 2, set from the first synthesis counts (specification, Size), so the block holds four
SRAMs: a 256x64 queue and a 256x32 calibration table for each tone.

![layout](runs/layout.png)

## Targets and results

Figures come from the whole sign-off run on `route-4` (records in `runs/`, sign-off figures in
`runs/signoff.csv`), unless a row names another run. `route-4` is `route-2`, made with the flow
of commit `c020f36` on the RTL of commit `4166b32`, after the timing ECO (`make eco`) of this
commit. The block is routed and has its GDS, but it is not signed off: the whole `signoff run`
on `route-4` ends SIGNOFF OPEN, with every miss listed in `signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sample clock, slow corner, 5% OCV | 7.142 ns, setup slack >= 0 | -0.227 ns on 3 of 10,165 endpoints in func, -0.059 ns on 1 crossing endpoint in shift (pending); the flow's own extraction reads +0.195 ns | route-4 |
| hold, fast corner | >= 0 with 50 ps uncertainty | met, +0.042 ns | route-4 |
| slew and capacitance limits | none over | slew none over; capacitance over on 1 calibration SRAM output (68.5 fF against 64 fF, pending); every port buffered | route-4 |
| antenna ratio | at most 200 | none over | route-4 |
| accumulator loops in one cycle | positive slack on the routed database | all 20 positive, worst +0.549 ns (phase accumulator of tone 1) | route-4, `handoff/tse_loops.txt` |
| trigger to first sample | at most 14 clocks, equal for every tone | 11 clocks, spread 0 | sign-off bench |
| segment interval, preloaded queue | at most 8 clocks | 8 clocks | sign-off bench |
| starting utilization over the L | 54% | 54.0% placed, 54.2% routed (fillers and diodes aside) | route-2 |
| global route in the SRAM channels | no overflow | 0 | grt-4, route-2 |
| SRAM clock lead over the registers, slow corner | at least 1.0 ns | 1.234 ns | route-4 |
| static IR drop per rail | 3% | 0.23% on VSS, 0.15% on VDD, at the chip straps' crossings | route-4 |
| DRC and LVS | clean | clean: 862 KLayout rules of the kit, LVS and the router's rules (the SRAMs' insides are the kit's and not checked) | route-4 |
| power on the workload run | (figure only) | 39.2 mW at the typical corner | route-4 |
| planned size | about 32,000 cells | 32,943 logic cells at 2 tones (49,755 at 3) | synth-count |
| line and branch coverage | 90% | 100%, 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 29 of 30, 17 of 20 | sign-off mutants |

## Status

Closed: the specification and its review rounds, the bit-exact model, the full RTL at 2 tones
(frozen at `4166b32`), the self-checking bench (12 runs), coverage and mutants, the constraints of
both modes, the L floorplan with its outline frozen at 1337.28 x 1632.96 um (2,183,725 um2 of
bounding box, 1,637,794 um2 over the L), placement with each tone's SRAM logic in its own bay,
global routing without overflow, detailed routing, GDS, the project's own checks on the routed
database, the hand-off views, and `make ci` (source sign-off, placement, the early sign-off run
and the floorplan check).

Open:
- Setup misses by 0.227 ns on 3 endpoints in func and by 0.059 ns on 1 in shift, all at the write
  register of tone 0's queue, and one calibration SRAM output carries 68.5 fF against 64 fF;
  each stands in `signoff/pending` with its figure and cause.
- The ECO's margins (0.5 ns, 40%) rest on the flow's nominal extraction, which sign-off's
  maximum RC exceeds by 12%; the paths left are from the bar into the bay.
- A fresh `make` from these files places port buffers after scan stitching (`flow/ports.tcl`)
  already at placement; `route-4` got them from the ECO instead, and no routed run has been
  made from scratch with them (CI's placement, early run and floorplan check pass).
- The block is flat, so flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow up to that stage, in `build/tse/` |
| `make eco`, then `make final` | timing ECO on the routed database with extracted parasitics, then GDS and reports |
| `make signoff` | the whole `signoff run signoff/tse.toml` on the routed database, then the project's own checks |
| `make own-checks` | loop report, clock report, GDS layer check, scan shift and four-state reset simulations, floorplan check |
| `make views`, `make handoff` | Liberty at slow, typical and fast (each in a session of its own), abstract LEF, netlist, SPEF, SDC and GDS in `build/tse/views/`; the committed part in `handoff/` |
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan check |

The project needs these tools, as installed on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and
runs `make ci`. `build/` may be a link to a cache folder; every result is rebuilt from committed
files.

## Hand-off

`handoff/` holds the abstract LEF, the Liberty views at the slow, typical and fast corners, the
functional SDC, the gate netlist (gzip) and the accumulator loop report of the routed block, as
written by `make views own-checks handoff`. The GDS and the SPEF are written by `make views` into
`build/tse/views/` and are not committed, for their size.

## Documents

- `doc/specification.rst`: formats, arithmetic, segment rules, pipeline, clocks, resets, size, freeze
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table and what covers each row
- `doc/verification.rst`: model, bench runs, coverage, mutants and the project's own checks
- `doc/implementation.rst`: floorplan, bays, power grid, clock tree, scan, routing, ECO and closure
- `runs/`: the run table, run records, layout picture and report excerpts
