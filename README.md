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

The picture is the routed top level of the second pass in runs/route1.rst,
drawn by `make top-image-final` (build/mythen_ec/6_final.png): the
strip along the north edge and the four partitions below it, the east pair
mirrored.

The specification is in `doc/interface.rst` (ports, arithmetic, registers,
resets) and `doc/plan.rst` (schedule, floorplan, clocking, margins). The
review findings and the tests that cover them are in `doc/design_review.rst`,
and `doc/integration.rst` is for chip integration.

## Status

The design is **not signed off**. Both levels have been taken through scan
stitching, clock trees, routing, fill and GDS, and `signoff run` has run in
full at the partition, and at the top but for one rule set of its DRC deck,
which had not finished after 75 minutes at this commit; every miss found
stands in `signoff/pending`. The figures
below are from the second pass in runs/route1.rst, built at commit 9f5b0c1 (partition) and abe5ae6 (top).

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
| Throughput | 16 cycles per sample | 16 | bench, `signoff run` of both levels, runs/route1.rst |
| Strobe to cleaned sample | 32 cycles | 29 | same |
| Cells, four partitions and top | about 88,000 | 88,790 synthesized | runs/lanes.rst, commit 520301f |
| Mutants, all modules | 26 of 30 | 28 of 30 | top sign-off run; survivors in runs/mutants.rst |
| Mutants, control | 14 of 20 | 18 of 20 | same |
| Line and branch coverage | 90% | 100% lines, 99.5% branches (202 of 203) | top sign-off run, runs/route1.rst |
| Partition setup, slow corner, extracted | slack 0 | +0.281 ns | partition sign-off run, runs/route1.rst |
| Partition hold, fast corner, extracted | slack 0 | +0.030 ns | same |
| Partition clock slew, typical corner | 150 ps | 239 ps at one of 1,757 pins | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition static IR drop | 1.5% | 0.069% | same |
| Partition utilization, placed / routed | 53% | 54.0% / 57.9% | runs/route1.rst |
| Partition global-route overflow | 0 | 44 cells, all over the SRAM pair | runs/route1.rst |
| Top setup, slow corner, extracted | slack 0 | -1.132 ns, 17 endpoints to `cnv_clean*` | top sign-off run, runs/route1.rst |
| Top hold, extracted | slack 0 | met at every corner | same |
| Top slew and capacitance, slow corner | the kit's and the SDC's limits | 150 and 158 pins over, on the window bus and partition-edge nets | same |
| Top routing and LVS | no short | router 0 violations; 4 shorts at north-edge pins (1 in LVS) | same |
| Top DRC | no marker | no verdict: one of the deck's eight parts had not finished after 75 minutes; the other seven hold 3 markers (2 Metal4 spacing at the north-edge shorts, 1 Metal3 area) | same |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup -1.132 ns (func, slow); hold -0.021 ns on `cnv_clean0` (func, fast); inside each context +0.281 / +0.022 ns | runs/flat_timing.rst |
| Static IR drop, sum of both levels | 3% | 0.069% (partition) + 0.96% (top, 11.5 mV on VDD) = 1.03%, read from the two sign-off runs' IR logs; `make ir-sum` not run, since the top's report was not written yet | sign-off runs |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | runs/scan_sim.rst |
| Four-state reset, control outputs | none unknown | all known at both levels | runs/scan_sim.rst |
| Channels between partitions | 30 um | 26.88 um | runs/place12.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

Sign-off misses, each a row in `signoff/pending` with its figure:

- Partition: one clock pin at 239 ps against 150 ps at the typical corner;
  its tree net crosses the SRAM pair.
- Top: setup -1.132 ns at the slow corner on 17 paths from the partitions'
  estimates to `cnv_clean*`; 150 pins over the slew limit and 158 over the
  capacitance limit, mostly the window bus, whose registers each drive all
  four partitions; four shorts where north-edge pins meet the strip's supply
  shapes, one of them in LVS; `equiv` and `rtl` find no partner for the 32
  lockup latches in front of the partitions' scan inputs.
- Top: one rule set of the DRC deck of the top's sign-off run was still
  running after 75 minutes at this commit, so the top's DRC markers are not
  known, the run wrote no report, and `make ir-sum` has not run on it.

Other open points:

- The top's crossing entries were renamed to the routed netlist's register
  names after the full run; `signoff run --only crossings` passes with them,
  and the full run has not been repeated.
- Flat timing fails: the top's setup miss above, and hold on 13 `cnv_clean0`
  and `cnv_clean2` outputs by up to 0.021 ns at the fast corner, which the
  top's sign-off run does not report (runs/flat_timing.rst).
- The partition's global route overflows in 44 cells over the SRAM pair: the
  supply stacks to the SRAMs' Metal4 bars take the router's Metal5 capacity.
  Detailed routing converges to no violation regardless.
- `scripts/check_floorplan.py` fails on the routed partition: its column a is
  at 60.8% after the tree, repair and diodes, against the 60% limit meant for
  placement.
- `make signoff` stops at a level's route stage when the router leaves any
  violation; the first top pass had to be continued by hand.
- `make eco`, a hold ECO on the routed database, does not work: the router
  stopped with 130,044 violations and DRT-0206. It is not part of the build.
- The final stage's own hold figures do not match sign-off's (-0.38 ns
  against +0.085 ns at the slow corner on the partition): it extracts once
  for both corners. Only the sign-off runs' figures are used.
- The top has no abstract or timing views of its own yet.
- Mutant survivors that no run catches are listed in runs/mutants.rst; the
  one uncovered branch is the test-mode bypass of the reset synchronizer,
  which the bench never enters.
- No run releases a partition from reset one cycle after the top, the case
  that `seq_slot` protects against (R2-4 in `doc/design_review.rst`).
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
commit 8b3ef67, with another sign-off run beside it.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run` at both levels, then flat timing,
the IR sum, the scan and reset simulations of both levels and the floorplan
check on both routed databases, and fails if any of them fails. The second
pass in runs/route1.rst took about 35 minutes for the partition and 20 for the
top on seven threads, and the sign-off runs 13 and more than 30 minutes.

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
| `make trial` | trial route of one turned SRAM |
| `make bench-lanes16` | the bench on a generated 16-lane package |

A stage reruns only when the content of its inputs changes. `build/` is
written afresh by each run and is not kept in the repository.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mythen_pkg.sv` sets LANES |
| `tb/` | self-checking testbench, gate-level scan shift and reset benches |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests; `tests/cases/` holds generated vectors and damaged inputs for the checks |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Tcl flow library (`flow/lib`) and the files of each block |
| `scripts/` | floorplan, placed-design, flat timing, IR sum and gate-level scan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table and records |
| `doc/` | specification, review table and integration notes |
