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

The picture is the routed top level of build B in runs/route3.rst,
drawn from build/mythen_ec/6_final.odb by `flow/lib/image.tcl` (the recipe
of `make top-image-final`): the strip along the north edge and the four
partitions below it, the east pair mirrored. doc/layout_leg.png is the routed
partition of the same build (`make BLOCK=mythen_leg image-final`).

The specification is in `doc/interface.rst` (ports, arithmetic, registers,
resets) and `doc/plan.rst` (schedule, floorplan, clocking, margins). The
review findings and the tests that cover them are in `doc/design_review.rst`,
and `doc/integration.rst` is for chip integration.

## Status

Both levels give **SIGNOFF PASS** in build B of runs/route3.rst, a single
`make signoff` started from an empty build folder in a fresh clone: the
partition `mythen_leg` with 28 checks and the top `mythen_ec` with 30, DRC
with the kit's extra rules included. Every stage of that build ran with the
flow of commit 6a39300, and the sign-off runs and the project's checks ran at
commit 169b6de, whose changes from 6a39300 are in make files, checks and
records that no stage reads. The figures below come from that build unless
their row names another run.

Of the project's own checks on the same layouts, flat timing, the IR sum, the
scan and reset simulations and the floorplan check pass. The strict antenna
check fails the top on three nets at 200.4 to 200.6 against a limit of 200,
so `make signoff` itself ends with a failure (see Open items).

The commits after 169b6de add the repaired ECO stage, which the build does
not use, and the bench additions of runs/mutants.rst. Those bench, coverage,
mutant and gate-level runs were run on build B's layouts with `signoff run
--only` and pass, but no full sign-off run has been made at a later commit.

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
| Throughput | 16 cycles per sample | 16 | bench, `signoff run` of both levels, runs/route3.rst |
| Strobe to cleaned sample | 32 cycles | 29 | same |
| Cells, four partitions and top | about 88,000 | 88,790 synthesized | runs/lanes.rst, commit 520301f |
| Mutants, all modules | 26 of 30 | 28 of 30 | top sign-off run and `--only` run at commit e41c5b5; survivors in runs/mutants.rst |
| Mutants, control | 14 of 20 | 18 of 20 | same |
| Line and branch coverage | 90% | 100% lines, 100% branches (203 of 203) | `--only` run at commit e41c5b5 (99.5%, 202 of 203, in the top sign-off run) |
| Partition setup, slow corner, extracted | slack 0 | +0.453 ns | partition sign-off run, runs/route3.rst |
| Partition hold, fast corner, extracted | slack 0 | +0.058 ns (shift mode; +0.064 ns in func) | same |
| Partition clock slew, typical corner | 150 ps | 118 ps worst, all 1,757 pins met | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 21.13 mW | same |
| Partition utilization, placed / routed | 53% | 54.0% / 58.1% | runs/route3.rst |
| Partition global-route overflow | 0 | 72 cells, over the SRAM pair | runs/route3.rst |
| Top setup, slow corner, extracted | slack 0 | +0.438 ns | top sign-off run, runs/route3.rst |
| Top hold, fast corner, extracted | slack 0 | +0.035 ns (func and shift) | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 98.14 mW | same |
| Top DRC | no marker | 0 markers (171 minutes) | same |
| Strict antenna deck, both levels' GDS | ratio 200 | partition clean; top 200.6 worst, on 3 nets | `make antenna-strict`, runs/antenna.rst |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.453 ns (func, slow); hold +0.059 ns (fast) | `make flat-timing` in `make signoff`, runs/route3.rst |
| Static IR drop, sum of both levels | 3% | 0.057% (partition) + 0.934% (top) = 0.990% on VDD, 0.293% on VSS | `make ir-sum` in `make signoff` |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top` in `make signoff` |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top` in `make signoff` |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | runs/place12.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- The strict antenna check (`make antenna-strict`) fails the top of build B
  on three window-register nets at 200.4 to 200.6 against 200, so `make
  signoff` ends with a failure although both sign-off runs pass. The kit's
  own deck, the sign-off command and OpenROAD's checker (199.48) pass them.
  Antenna repair with a 20% margin on the global routes ahead of detailed
  routing cleared all three in a scratch run of the top's route stage, with
  timing as good or better (runs/antenna.rst). It is not yet in the flow,
  since it changes the route stage of both levels and needs a full build.
- The builds are not repeatable: two clean builds gave different placed
  partitions, and their figures then differ by up to 0.2 ns of setup at each
  level (runs/route3.rst). Each full run therefore renews
  `runs/signoff.csv` with `--record`. Only two clean builds have been made,
  so the spread is not known.
- The partition's global route overflows in 72 cells over the SRAM pair: the
  supply stacks to the SRAMs' Metal4 bars take the router's Metal5 capacity.
  Detailed routing converges to no violation regardless.
- `make signoff` stops at a level's route stage when the router leaves any
  violation.
- The ECO stage (`make eco`, runs/eco.rst) now routes clean and repairs hold
  on the routed partition, but the final stage and the GDS read `5_route.odb`,
  so an ECO does not reach the hand-off, and no sign-off run has read its
  result.
- Mutant survivors that no run catches are listed in runs/mutants.rst, each
  with the reason why no allowed stimulus shows it; none has been proved by a
  tool. The partition bench that catches the partition's pass-phase mutant is
  an extra bench, which a release run does not count.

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
IR sum on made-up figures that must fail, the strict antenna check on two
drawn gates that must fail and one that must pass, and `signoff run --early`
on both levels. It passed in 7 minutes (435 s) on 15 cores in a fresh clone
at commit 755d5a6, with an empty HOME.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run --record` at both levels, then flat
timing, the IR sum, the scan and reset simulations of both levels, the top's
views, the floorplan check on both routed databases and the strict antenna
check of both GDS files, and fails if any of them fails. Commit
`runs/signoff.csv` after it, since the runs rewrite it (set
`SIGNOFF_RECORD=` to compare against the committed figures instead). In
build B of runs/route3.rst the build took 17 minutes for the partition and 16
for the top on seven threads. The partition's sign-off run took 10 minutes and
the top's almost three hours, nearly all of it in one single-threaded rule set
of the kit's DRC deck (latch-up rules LU.c and LU.c1) on the flat assembled
GDS.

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
| `make antenna-strict` | the strict antenna deck on the top's GDS (`ANTENNA_BLOCK=mythen_leg` for the partition's) |
| `make antenna-strict-bad` | the same check on drawn gates, where it must fail |
| `make BLOCK=mythen_leg eco` | hold and setup ECO on the routed partition, from the final stage's parasitics (not part of the build) |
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
