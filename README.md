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

The picture is the routed top level of build Y in runs/signoff8.rst,
drawn from build/mythen_ec/6_final.odb by `flow/lib/image.tcl` (the recipe
of `make top-image-final`). It shows the strip along the north edge and the
four partitions below it, the east pair mirrored. doc/layout_leg.png is the
routed partition of build U (`make BLOCK=mythen_leg image-final`), whose
database builds W and Y repeat byte for byte.

The specification is in `doc/interface.rst` (ports, arithmetic, registers,
resets) and `doc/plan.rst` (schedule, floorplan, clocking, margins). The
review findings and the tests that cover them are in `doc/design_review.rst`,
and `doc/integration.rst` is for chip integration, with the partition's final
port budgets.

## Status

`make signoff` **passes as a whole** in build Y of runs/signoff8.rst, at
commit ec9f6cd: **SIGNOFF PASS** for the partition `mythen_leg` (28 checks)
and the top `mythen_ec` (30 checks, DRC with the kit's extra rules
included), and every project check in the same run: flat timing in all
four contexts, the IR sum, the scan and reset simulations of both levels,
the top's views, the floorplan checks and the strict antenna deck on both
GDS files. signoff/pending is empty. Build Y started in a fresh clone with
the partition stages of build W copied in, and reused them by their
manifests, since its one change is in the top's RTL. Build W is the same
flow from an empty build folder one commit earlier (290c7e8), and passed as
a whole too. The partition's routed database is the same file in builds U,
W and Y. The figures below come from build Y unless their row names another
run.

Commit ec9f6cd is the second RTL change since the freeze. Bench run
`stale_ack` had shown that `reg_ack` could rise early on a stale
acknowledge after a core reset (fault F-3 of doc/design_review.rst), and
commit a6bca87 synchronized the acknowledge tag beside the acknowledge. A
formal check with clock edges placed in time then showed that the two
synchronizers can still take the acknowledge and its tag on different
edges, within the 7.27 ns bound on paths between the clocks, and raise
`reg_ack` for a request that the core had not finished. The bridge now
compares the tag only on the second sample of a high acknowledge. The same
check proves that no such `reg_ack` remains, within its model of the
crossings (runs/mutant_proofs.rst).

The `freeze` run was extended after build Y (commit 13afd1c), because the
extra `reg_clk` cycle let a control mutant through its old bound. On build
Y's layout at that commit, `signoff run --only
lock,design,bench,coverage,mutants,gatesim` passed at both levels
(runs/signoff8.rst).

Two clean builds of one commit in different folders give the same databases
byte for byte (builds F and G, runs/repeat.rst), since every OpenROAD stage
runs at a fixed path with a fixed environment and the repairing stages run
on one thread.

**RTL freeze.** The RTL was frozen at commit d867194. It has changed twice
since, at commit a6bca87 for the failing bench run `stale_ack`, and at
commit ec9f6cd for a formal counterexample to that fix. The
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
| Throughput | 16 cycles per sample | 16 | bench in both sign-off runs of build Y |
| Strobe to cleaned sample | 32 cycles | 28 | same |
| Cells, four partitions and top | about 88,000 | 88,856 synthesized (4 x 19,104 + 12,440) | both sign-off runs of build Y |
| Mutants, all modules | 26 of 30 | 28 of 30 (29 of 30 in the partition's run) | `--only` runs at commit 13afd1c on build Y; survivors in runs/mutants.rst, each proved equal to the original in runs/mutant_proofs.rst |
| Mutants, control | 14 of 20 | 18 of 20 (20 of 20 in the partition's run) | same |
| Line and branch coverage | 90% | 100% lines, 100% branches | same |
| Partition setup, slow corner, extracted | slack 0 | +0.283 ns | partition sign-off run, build Y (the database of builds U and W) |
| Partition hold, fast corner, extracted | slack 0 | +0.048 ns func, +0.032 ns shift | same |
| Partition clock slew, typical corner | 150 ps | 70 ps worst | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 20.82 mW | same |
| Partition utilization, placed / global route | 53% | 54.0% / 58.4% | stage logs of build U (same database in W and Y) |
| Partition global-route overflow | 0 | 52 cells, over the SRAM pair | same |
| Top setup, slow corner, extracted | slack 0 | +0.184 ns | top sign-off run, build Y |
| Top hold, fast corner, extracted | slack 0 | +0.003 ns (shift, `core_rst_n` into the reset synchronizer; +0.106 ns func) | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 96.77 mW | same |
| Top DRC | no marker | 0 markers | same |
| Strict antenna deck, both levels' GDS | ratio 200 | no marker at either level | `make antenna-strict` in `make signoff`, build Y |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.095 ns (func, slow), hold +0.042 ns (shift, fast) | `make flat-timing` in `make signoff`, build Y |
| Static IR drop, sum of both levels | 3% | 0.059% (partition) + 1.154% (top) = 1.213% on VDD, 0.297% on VSS | `make ir-sum` in `make signoff`, build Y |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top` in `make signoff`, build Y |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top` in `make signoff`, build Y |
| Floorplan check, both levels | chains, channels, mirroring, bare synchronizer nets | pass | `make signoff`, build Y |
| Synchronizer MTBF, slow corner | 1e4 years each | 1.14e13 years lowest (the top's reset synchronizer) | `make mtbf` on build Y's slacks, runs/signoff8.rst |
| Register port, stale acknowledge (F-3) | no early `reg_ack` | 108 sequences pass in the bench; no `reg_ack` for an unfinished request, proved with the tag up to a core period late | bench run `stale_ack` in both sign-off runs of build Y; `reg_answer` in runs/mutant_proofs.rst, commit ec9f6cd |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | `flow/mythen_ec/setup.tcl`, doc/plan.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- Build Y is not a build from an empty folder. It reused the partition
  stages of build W by their manifests. Build W, which did start empty,
  holds the RTL of commit 290c7e8, without the second-sample compare.
- The top's fast-corner hold in shift mode is +0.003 ns in build Y, on the
  path from `core_rst_n` into the first stage of the top's reset
  synchronizer. The flow's repairs read the functional constraints, where
  that port is bounded by `set_max_delay` with no hold check, so its shift
  slack follows the placement (runs/signoff8.rst).
- The partition's fast-corner hold in shift mode is +0.032 ns. The ECO
  stage raised functional hold from +0.029 to +0.053 ns at its own count
  (+0.048 ns at sign-off), but it times the functional constraints only, so
  the scan paths keep their margin from global route.
- The top's setup slack has fallen from +0.520 ns (build U) to +0.184 ns
  (build Y). The worst paths now run from the converter inputs through two
  hold delay cells each into the subtractors' input registers.
- The `echo_est` -min budget of -0.03 ns held in builds U, W and Y
  (`make rebudget`), but builds R and S needed -0.039 ns at `u_leg3`, 9 ps
  more than the budget. The budget is not moved, so a later top placement
  can miss it again while flat timing passes (runs/rebudget.rst).
- The top's route stage took 36 and 20 minutes in builds W and Y, against
  2 hours 10 minutes in builds R and S, where the detailed router's
  violations lay in one patch of about 20 by 30 um above `u_leg1`'s north
  edge. Its cause was not found, so another placement may form it again
  (runs/signoff6.rst).
- `make signoff` stops at a level's route stage when the router or the
  antenna rounds leave any violation, and no stage repairs it afterwards.
- The partition's global route overflows in 52 cells over the SRAM pair (59
  in build S), where the supply stacks to the SRAMs' Metal4 bars take the
  router's Metal5 capacity. Detailed routing converges to no violation
  regardless.
- The antenna margins of the route stage (5% at cell pins, 35% at macro
  pins) rest on the sites of builds C and D, where OpenROAD's checker read
  an SRAM pin at 149.2 that the strict deck read at 211.2 (runs/antenna.rst).
- Every mutant survivor is proved equal to the original by a formal check
  (runs/mutant_proofs.rst), but each proof rests on its harness's
  assumptions about the neighbouring level, and the register port's on a
  crossing model that bounds every path between the clocks by one core
  period. `formal/mutants/run_proofs.py` exits 1, because two checks of the
  `ack_low` mutant with clocks looser than the specification's are refuted:
  a register cycle of two core cycles or less lets the mutant show. The
  partition bench that catches the partition's pass-phase
  mutant is an extra bench, which a release run does not count.

## Tools

The project needs these installed tools, and reads the kit in place:

- `signoff` 1.6, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator 5, KLayout
  with its Python module (`$PYTHON_EXE`), OpenSTA (`sta`), Python 3 with
  pytest, and Xvfb for the layout pictures.
- ngspice 45 with the kit's compiled device models, for `make mtbf`, and
  SymbiYosys with ABC and yices, for `formal/mutants/run_proofs.py`.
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
on both levels. It passed in 5 minutes (283 s) on 15 cores in a fresh clone
at commit c357f7c, with an empty HOME.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run --record` at both levels, then flat
timing, the IR sum, the scan and reset simulations of both levels, the top's
views, the floorplan check on both routed databases and the strict antenna
check of both GDS files, and fails if any of them fails. Commit
`runs/signoff.csv` after it, since the runs rewrite it (set
`SIGNOFF_RECORD=` to compare against the committed figures instead). In
build W of runs/signoff8.rst the whole `make signoff` took 3 hours 5
minutes on seven threads beside other runs, by its stage logs and reports:
13 minutes for the partition to its views, 40 for the top to GDS (36 in
its route stage), 8 for the partition's sign-off run, 1 hour 19 for the
top's, most of it in one single-threaded rule set of the kit's DRC deck on
the flat assembled GDS, and 45 for the project's checks. The top's route
stage took 2 hours 10 minutes in builds R and S (see the open items).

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
| `make BLOCK=mythen_leg eco` | hold and setup ECO on the routed partition, from the `rc` stage's parasitics; the final stage and the GDS read its result where `final(source)` in the level's setup is `5_2_eco` (the partition's is, the top keeps `5_route`) |
| `make mtbf` | ngspice characterization of the synchronizer cell and each synchronizer's MTBF against 1e4 years (runs/synchronizer.rst) |
| `python3 formal/mutants/run_proofs.py` | formal checks of the mutant survivors and the register port, 31 minutes on four processes; exits 1 unless every check gives its expected result, which two loose-clock checks do not (runs/mutant_proofs.rst) |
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
