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

The picture is the routed top level of build R in runs/route5.rst (equal
byte for byte to build S's),
drawn from build/mythen_ec/6_final.odb by `flow/lib/image.tcl` (the recipe
of `make top-image-final`). It shows the strip along the north edge and the
four partitions below it, the east pair mirrored. doc/layout_leg.png is the
routed partition of the same build (`make BLOCK=mythen_leg image-final`).

The specification is in `doc/interface.rst` (ports, arithmetic, registers,
resets) and `doc/plan.rst` (schedule, floorplan, clocking, margins). The
review findings and the tests that cover them are in `doc/design_review.rst`,
and `doc/integration.rst` is for chip integration, with the partition's final
port budgets.

## Status

`make signoff` **passes as a whole** in build S of runs/signoff6.rst, started
from an empty build folder in a fresh clone at commit 2ea6c61: **SIGNOFF
PASS** for the partition `mythen_leg` (28 checks) and the top `mythen_ec`
(30 checks, DRC with the kit's extra rules included), and every project
check in the same run: flat timing in all four contexts, the IR sum, the
scan and reset simulations of both levels, the top's views, the floorplan
checks and the strict antenna deck on both GDS files. signoff/pending is
empty. Build S's routed databases are equal byte for byte to those of build
R (runs/route5.rst, commit a1bd9fa), whose `make signoff` had failed only on
a fault in the project's floorplan check, repaired at 2ea6c61. The partition
carries its final port budgets, moved once from flat timing of build E2
(runs/rebudget.rst). The figures below come from build S unless their row
names another run; runs/signoff.csv and the layout pictures come from build
R, equal to S. Commit a18dee7 after it adds an optional ECO hand-off
(`final(source)`, default `5_route` at both levels, which rewrote the
partition's `6_final.odb` byte for byte) and records; with the partition
handed off from its ECO, build T also passed `make signoff` (runs/signoff6.rst).

Two clean builds of one commit in different folders give the same databases
byte for byte (builds F and G, runs/repeat.rst), since every OpenROAD stage
runs at a fixed path with a fixed environment and the repairing stages run
on one thread.

**RTL freeze.** The RTL is frozen at commit d867194, its last RTL change. The
outline that 53% placed utilization in the partition gives, derived in
`doc/plan.rst` under "Outline at RTL freeze":

| Level | Width | Height | Area |
| --- | --- | --- | --- |
| Partition `mythen_leg` | 769.44 um | 937.44 um | 0.7213 mm2 |
| Die `mythen_ec` | 3192.00 um | 1277.64 um | 4.0782 mm2 |

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per sample | 16 | bench in both sign-off runs of build S |
| Strobe to cleaned sample | 32 cycles | 29 | same |
| Cells, four partitions and top | about 88,000 | 88,777 synthesized (4 x 19,104 + 12,361) | both sign-off runs of build S |
| Mutants, all modules | 26 of 30 | 28 of 30 (29 of 30 in the partition's run) | `--only` runs of runs/mutants.rst; survivors there |
| Mutants, control | 14 of 20 | 18 of 20 | same |
| Line and branch coverage | 90% | 100% lines, 100% branches | same |
| Partition setup, slow corner, extracted | slack 0 | +0.278 ns | partition sign-off run, build S |
| Partition hold, fast corner, extracted | slack 0 | +0.030 ns (func and shift) | same |
| Partition clock slew, typical corner | 150 ps | 72 ps worst | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 21.08 mW | same |
| Partition utilization, placed / global route | 53% | 54.0% / 58.4% | stage logs of build S |
| Partition global-route overflow | 0 | 59 cells, over the SRAM pair | same |
| Top setup, slow corner, extracted | slack 0 | +0.703 ns | top sign-off run, build S |
| Top hold, fast corner, extracted | slack 0 | +0.070 ns (shift; +0.084 ns func) | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 97.88 mW | same |
| Top DRC | no marker | 0 markers | same |
| Strict antenna deck, both levels' GDS | ratio 200 | no marker at either level | `make antenna-strict` in `make signoff`, build S |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.479 ns (func, slow), hold +0.036 ns (fast) | `make flat-timing` in `make signoff`, build S |
| Static IR drop, sum of both levels | 3% | 0.052% (partition) + 0.764% (top) = 0.817% on VDD, 0.305% on VSS | `make ir-sum` in `make signoff`, build S |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top` in `make signoff`, build S |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top` in `make signoff`, build S |
| Floorplan check, both levels | chains, channels, mirroring | pass | `make signoff`, build S |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | `flow/mythen_ec/setup.tcl`, doc/plan.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- Hold repair put a delay cell between the two stages of the top's request
  synchronizer (`u_reg_core.u_request_sync`), which leaves it 5.72 ns of
  the 7.27 ns period to resolve, against 6.35 ns for the reset synchronizer
  (OpenSTA on build R's routed top, runs/signoff6.rst). The sign-off
  command's crossings check passes; no mean time between failures was
  computed.
- The partition's fast-corner hold is thin: +0.030 ns in builds R and S and
  +0.008 ns in build F (+0.048 ns func, +0.032 ns shift with the ECO hand-off of build T). Its global route repairs hold to a 0.05 ns margin, and the
  routes to the SRAM data inputs took up to 0.043 ns of it.
- Build R's top needs `echo_est` held 0.039 ns past the partition's clock at
  `u_leg3`, 9 ps more than that bus's -min budget of -0.03 ns. The
  partition's own hold slack there (+0.092 ns) covers it and flat timing
  passes, but the budget, which is not moved again, does not
  (runs/rebudget.rst).
- The top's route stage took 2 hours 10 minutes in builds R and S, against 20
  minutes in build F and about 25 in build T. From iteration 3 on, the detailed router's violations lay in
  one patch of about 20 by 30 um above `u_leg1`'s north edge, a read
  multiplexer's gates among 27 antenna diodes, and from iteration 8 on the
  router worked on it on one thread (17 minutes for iteration 8 alone). No
  fix has been found: one site of cell padding in the top's global placement
  (run X1) thinned the patch, but the router then stopped on its own
  connectivity check (DRT-0206), so the setting was left at 0
  (runs/signoff6.rst).
- `make signoff` stops at a level's route stage when the router or the
  antenna rounds leave any violation, and no stage repairs it afterwards.
- The partition's global route overflows in 59 cells over the SRAM pair (72
  in build F), where the supply stacks to the SRAMs' Metal4 bars take the
  router's Metal5 capacity. Detailed routing converges to no violation
  regardless.
- The antenna margins of the route stage (5% at cell pins, 35% at macro
  pins) rest on the sites of builds C and D, where OpenROAD's checker read
  an SRAM pin at 149.2 that the strict deck read at 211.2 (runs/antenna.rst).
- The ECO stage (`make eco`, runs/eco.rst) can now feed the final stage and
  the GDS (`final(source)` in a level's setup). On build R's partition it
  added 7 cells and gave SIGNOFF PASS with fast-corner hold +0.048 ns (func)
  and +0.032 ns (shift), against +0.030 ns. Both levels still hand off
  `5_route`, since no top has been signed off on the ECO's partition views.
- Mutant survivors that no run catches are listed in runs/mutants.rst, each
  with the reason why no allowed stimulus shows it. None has been proved by a
  tool. The partition bench that catches the partition's pass-phase mutant is
  an extra bench, which a release run does not count.
- The rebudget left `core_rst_n` at 16 ns in shift mode without computing its
  split, since the script treats it as bounded in both modes.

## Tools

The project needs these installed tools, and reads the kit in place:

- `signoff` 1.6, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator 5, KLayout
  with its Python module (`$PYTHON_EXE`), OpenSTA (`sta`), Python 3 with
  pytest, and Xvfb for the layout pictures.
- The IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts' platform
  under `$FLOW_HOME`.
- `unshare` from util-linux, with the right to make a mount namespace (as root),
  so that `flow/fixed_path.sh` can run each OpenROAD stage at a fixed path.
  Without it the stages still run, with a note, but a build can then differ
  from one folder to another.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the bench at 16 lanes, the partition through placement, the placed-design and
floorplan checks (each once more on a damaged input, where it must fail), the
IR sum on made-up figures that must fail, the strict antenna check on two
drawn gates that must fail and one that must pass, and `signoff run --early`
on both levels. It passed in 5 minutes (280 s) on 15 cores in a fresh clone
at commit 4cebd16, with an empty HOME.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run --record` at both levels, then flat
timing, the IR sum, the scan and reset simulations of both levels, the top's
views, the floorplan check on both routed databases and the strict antenna
check of both GDS files, and fails if any of them fails. Commit
`runs/signoff.csv` after it, since the runs rewrite it (set
`SIGNOFF_RECORD=` to compare against the committed figures instead). In
build R of runs/route5.rst the build took 2 hours 29 minutes on seven threads,
14 for the partition and 2 hours 15 for the top, whose route stage converged
slowly (see the open items). Build F of the commit before took 38 minutes.
The partition's sign-off run took 9 minutes and the top's 79 minutes, most of
it in one single-threaded rule set of the kit's DRC deck (latch-up rules LU.c
and LU.c1) on the flat assembled GDS. The whole `make signoff` took 4 hours
26 minutes and failed on the floorplan check, a fault of the check repaired at
2ea6c61; build S of that commit, the same layouts, passed `make signoff` in 5
hours 1 minute beside other runs (runs/signoff6.rst).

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
| `make BLOCK=mythen_leg eco` | hold and setup ECO on the routed partition, from the `rc` stage's parasitics; the final stage and the GDS read its result where `final(source)` in the level's setup is `5_2_eco` (both levels keep `5_route`) |
| `make top-image-final` | the picture above |
| `make BLOCK=mythen_leg image-final` | the routed partition's picture |
| `make top-views` | the top's abstract and one timing view per corner, for chip integration |
| `make rebudget` | each partition port's slack split between the levels, from flat timing of the sign-off runs (runs/rebudget.rst) |
| `make reset-offset reset-offset-bad` | RTL bench of a partition released a cycle apart from the top, and its bad case |
| `make trial` | trial route of one turned SRAM |
| `make bench-lanes16` | the bench on a generated 16-lane package |

A stage reruns only when the content of its inputs changes. The thread count
is one of those inputs (`NUM_THREADS`, 7 by default; placement, clock tree
and global route always run on one thread), so a make with another count
reruns the other stages. `build/` is written afresh by each run and is not
kept in the repository.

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
