# MYTHEN-EC

MYTHEN-EC is a four-leg echo canceller for a full-duplex cable node, in IHP
SG13G2 at 137.5 MHz. One transmit signal drives four legs, and each leg's ADC
is interleaved eight ways, so its echo path is modelled as eight coefficient
sets, one per sample phase. The top level `mythen_ec` keeps the transmit
history, subtracts each leg's estimate and runs the register port. The
hardened partition `mythen_leg` holds one leg's coefficients in three SRAMs,
computes a 96-tap estimate with 12 multiplier lanes and adapts the
coefficients by sign-error LMS. It is placed four times from one database,
with the east pair mirrored.

![Routed top level](doc/layout_top.png)

The picture is the routed top level of the fourth pass in runs/route2.rst,
drawn from build/mythen_ec/6_final.odb by `flow/lib/image.tcl` (the recipe
of `make top-image-final`): the strip along the north edge and the four
partitions below it, the east pair mirrored. doc/layout_leg.png is the routed
partition of the same pass (`make BLOCK=mythen_leg image-final`).

The specification is in `doc/interface.rst` (ports, arithmetic, registers,
resets) and `doc/plan.rst` (schedule, floorplan, clocking, margins). The
review findings and the tests that cover them are in `doc/design_review.rst`,
and `doc/integration.rst` is for chip integration.

## Status

Both levels give **SIGNOFF PASS** on the fourth pass in runs/route2.rst,
built from this commit's flow with seven threads: the partition `mythen_leg`
with 28 checks and the top `mythen_ec` with 30, DRC with the kit's extra
rules included. The project's own checks pass on the same layouts: flat
timing in every mode and corner, the IR sum, the scan and reset simulations
and the floorplan check. These runs were made one by one, not by a single
`make signoff` from a clean checkout, and the top was built by running its
stage scripts in turn in a separate working copy of the same files, so the
design is not yet signed off by the project's own rule (see Open items).

**RTL freeze.** The RTL is frozen at commit d867194, its last RTL change. The outline that 53%
placed utilization in the partition gives, derived in `doc/plan.rst` under
"Outline at RTL freeze":

| Level | Width | Height | Area |
| --- | --- | --- | --- |
| Partition `mythen_leg` | 769.44 um | 937.44 um | 0.7213 mm2 |
| Die `mythen_ec` | 3192.00 um | 1277.64 um | 4.0782 mm2 |

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per sample | 16 | bench, `signoff run` of both levels, runs/route2.rst |
| Strobe to cleaned sample | 32 cycles | 29 | same |
| Cells, four partitions and top | about 88,000 | 88,790 synthesized | runs/lanes.rst, commit 520301f |
| Mutants, all modules | 26 of 30 | 28 of 30 | top sign-off run; survivors in runs/mutants.rst |
| Mutants, control | 14 of 20 | 18 of 20 | same |
| Line and branch coverage | 90% | 100% lines, 100% branches (203 of 203) | top sign-off run |
| Partition setup, slow corner, extracted | slack 0 | +0.266 ns | partition sign-off run, runs/route2.rst |
| Partition hold, fast corner, extracted | slack 0 | +0.025 ns | same |
| Partition clock slew, typical corner | 150 ps | met at all 1,757 pins | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 21.09 mW | same |
| Partition utilization, placed / routed | 53% | 54.0% / 58.1% | runs/route2.rst |
| Partition global-route overflow | 0 | 40 cells, all over the SRAM pair | runs/route2.rst |
| Top setup, slow corner, extracted | slack 0 | +0.162 ns | top sign-off run, runs/route2.rst |
| Top hold, fast corner, extracted | slack 0 | +0.051 ns (shift mode; +0.063 ns in func) | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 97.84 mW | same |
| Top DRC | no marker | 0 markers (112 minutes) | same |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.162 ns (func, slow); hold +0.030 ns (fast) | `make flat-timing`, runs/route2.rst |
| Static IR drop, sum of both levels | 3% | 0.055% (partition) + 0.906% (top) = 0.960% on VDD, 0.285% on VSS | `make ir-sum` on both sign-off runs |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top` |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top` |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | runs/place12.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- No single `make signoff` from a clean checkout has run yet; the results
  above come from the stage and check runs listed in runs/route2.rst.
- Two builds of the same top flow came out 3.8 ns apart at global route
  before the window block was moved clear of an estimate block, which shows
  how much the crowded middle of the strip can vary (runs/route2.rst). Only
  one build has been made since the move.
- The partition's global route overflows in 40 cells over the SRAM pair: the
  supply stacks to the SRAMs' Metal4 bars take the router's Metal5 capacity.
  Detailed routing converges to no violation regardless.
- `make signoff` stops at a level's route stage when the router leaves any
  violation.
- `make eco`, a hold ECO on the routed database, does not work: the router
  stopped with 130,044 violations and DRT-0206 (runs/route1.rst). It is not
  part of the build.
- The top's abstract and timing views (`make top-views`) were written with
  the stage script run by hand on this layout, not through make.
- Mutant survivors that no run catches are listed in runs/mutants.rst, each
  with the reason why no allowed stimulus shows it; none has been proved by a
  tool.
- Antenna rules across the partition edges are covered by diodes at every
  edge net; the stricter antenna deck that would show any left in the
  assembled GDS was not run.

## Tools

The project needs these installed tools, and reads the kit in place:

- `signoff` 1.6, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator 5, KLayout
  with its Python module (`$PYTHON_EXE`), OpenSTA (`sta`), Python 3 with
  pytest, and Xvfb for the layout pictures.
- The IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts' platform
  under `$FLOW_HOME`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the bench at 16 lanes, the partition through placement, the placed-design and
floorplan checks (each once more on a damaged input, where it must fail), the
IR sum on made-up figures that must fail, and `signoff run --early` on both
levels. It took about 5 minutes on 15 cores in a fresh clone at
commit ae98567.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run` at both levels, then flat timing,
the IR sum, the scan and reset simulations of both levels and the floorplan
check on both routed databases, and fails if any of them fails. The second
pass in runs/route2.rst took about 35 minutes for the partition and 20 for the
top on seven threads. The partition's sign-off run took 10 minutes; the top's
takes over two hours, nearly all of it in one single-threaded rule set of the
kit's DRC deck (latch-up rules LU.c and LU.c1) on the flat assembled GDS.

| Command | Result |
| --- | --- |
| `make BLOCK=mythen_leg gds` | partition from synthesis to GDS in build/mythen_leg (stages synth, floorplan, place, cts, grt, route, final, gds) |
| `make views` | the partition's abstract and one timing view per corner, from its routed database |
| `make top-gds` | the top from synthesis to the assembled GDS in build/mythen_ec |
| `make signoff` | everything above, both sign-off runs and the project's own checks |
| `make flat-timing` | flat timing of both levels in all four contexts, from the sign-off runs |
| `make ir-sum` | the two levels' static IR drops added, against 3% |
| `make scan-sim-leg scan-sim-top reset-x-leg reset-x-top` | scan shift and four-state reset simulations of the routed netlists |
| `make BLOCK=mythen_leg congestion` | global-route probe and report of the placed partition |
| `make top-image-final` | the picture above |
| `make BLOCK=mythen_leg image-final` | the routed partition's picture |
| `make top-views` | the top's abstract and one timing view per corner, for chip integration |
| `make reset-offset reset-offset-bad` | RTL bench of a partition released a cycle apart from the top, and its bad case |
| `make trial` | trial route of one turned SRAM |
| `make bench-lanes16` | the bench on a generated 16-lane package |

A stage reruns only when the content of its inputs changes. The thread count
is one of those inputs (`NUM_THREADS`, 7 by default), because the tools give
the same result only on the same count, so a make with another count rebuilds
every stage. `build/` is written afresh by each run and is not kept in the
repository.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mythen_pkg.sv` sets LANES |
| `tb/` | self-checking testbench, partition bench, gate-level scan shift and reset benches |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests; `tests/cases/` holds generated vectors and damaged inputs for the checks |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Tcl flow library (`flow/lib`) and the files of each block |
| `scripts/` | floorplan, placed-design, flat timing, IR sum and gate-level scan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table and records |
| `doc/` | specification, review table and integration notes |
