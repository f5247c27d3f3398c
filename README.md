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

The picture is the routed top level of build Z2 in runs/signoff9.rst,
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

Build Z2 of runs/signoff9.rst, a `make signoff` at commit 80353cf from an
empty build folder, gives **SIGNOFF PASS** for the partition `mythen_leg`
(28 checks) and the top `mythen_ec` (30 checks, DRC with the kit's extra
rules included). signoff/pending is empty. The project's own checks passed
on build Z2's layout, run by hand with the same targets while the top's
sign-off run was in its DRC: flat timing in all four contexts, the scan and
reset simulations of both levels, the floorplan checks and the strict
antenna deck on both GDS files, and the IR sum once the top's run had
ended. `make signoff` then ran all of them again, with the top's views, and
passed as a whole (`signoff: both sign-off runs and the project's checks
passed`). Build Z, the same RTL and flow with the partition budgets of the
two earlier moves (commit 40146c4), passed `make signoff` as a whole, both
sign-off runs and every project check.

Build Z2 holds two changes over build Y. The register bridge loads the held
request fields only on the edge that raises a request, so a register reset
in the first cycle of a request cannot let the bus into them while the core
copies them, and it takes an acknowledge only on an edge where `reg_req` is
still high, so an acknowledge that the core repeats after a core reset never
answers the next request (commit 40146c4, runs/reg_bridge_faults.rst).
Formal checks show two further faults of the bridge after register resets,
which are not mended (F-4, open items). The partition's port budgets were
moved once, from the first budget, by flat timing of build Z, which is the
same design with the budgets of two earlier moves (commit 80353cf,
runs/rebudget.rst). The top's final stage is now written from its ECO stage,
whose hold repair also covers the shift-mode removal check on `core_rst_n`.

Two clean builds of one commit in different folders gave the same databases
byte for byte on the previous machine (builds F and G, runs/repeat.rst),
since every OpenROAD stage runs at a fixed path with a fixed environment and
the repairing stages run on one thread. On this machine the partition of
build Z differs from the partition of builds U, W and Y at the same flow
(global-route overflow 58 against 52), so runs do not repeat across
machines.

**RTL freeze.** The RTL was frozen at commit d867194. It has changed three
times since, at commit a6bca87 for the failing bench run `stale_ack`, at
commit ec9f6cd for a formal counterexample to that fix, and at commit
40146c4 for the two register-bridge faults after resets. The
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
| Throughput | 16 cycles per sample | 16 | bench in both sign-off runs of build Z2 |
| Strobe to cleaned sample | 32 cycles | 28 | same |
| Cells, four partitions and top | about 88,000 | 88,813 synthesized (4 x 19,104 + 12,397) | both sign-off runs of build Z2 |
| Mutants, all modules | 26 of 30 | 28 of 30 (29 of 30 in the partition's run) | both sign-off runs of build Z2; survivors in runs/mutants.rst, proved equal to the original in runs/mutant_proofs.rst except where that record says otherwise |
| Mutants, control | 14 of 20 | 18 of 20 (20 of 20 in the partition's run) | same |
| Line and branch coverage | 90% | 100% lines, 100% branches | same |
| Register access time | 16 `reg_clk` cycles, 24 for a freeze of an adapting leg | 12 and 16 at most | every bench run, runs/reg_bridge_faults.rst |
| Partition setup, slow corner, extracted | slack 0 | +0.251 ns | partition sign-off run, build Z2 |
| Partition hold, fast corner, extracted | slack 0 | +0.055 ns func, +0.038 ns shift | same |
| Partition clock slew, typical corner | 150 ps | 104 ps worst | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 20.89 mW | same |
| Partition utilization, placed / global route | 53% | 54.0% / 58.5% | stage logs of build Z2 |
| Partition global-route overflow | 0 | 41 cells, over the SRAM pair | same |
| Partition rebudget from flat timing | exactly one, each port's budget before and after with its worst context | one, from the first budget by flat timing of build Z, every port and `core_rst_n` in shift mode included; build Z2's top uses less than every budget | runs/rebudget.rst, `make rebudget` on build Z2 |
| Top setup, slow corner, extracted | slack 0 | +0.397 ns | top sign-off run, build Z2 |
| Top hold, fast corner, extracted | slack 0 | +0.120 ns func, +0.072 ns shift | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 96.90 mW | same |
| Top DRC | no marker | 0 markers | same |
| Strict antenna deck, both levels' GDS | ratio 200 | no marker at either level | `make antenna-strict`, build Z2 |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.251 ns (func, slow), hold +0.059 ns (fast) | `make flat-timing`, build Z2 |
| Static IR drop, sum of both levels | 3% | 0.058% (partition) + 1.087% (top) = 1.145% on VDD, 0.313% on VSS | `make ir-sum`, build Z2 |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top`, build Z2 |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top`, build Z2 |
| Floorplan check, both levels | chains, channels, mirroring, bare synchronizer nets | pass | `scripts/check_floorplan.py` on both levels of build Z2 |
| Synchronizer MTBF, slow corner | 1e4 years each | 1.68e13 years lowest (the request synchronizer) | `make mtbf` on build Z2's slacks, runs/signoff9.rst |
| Register port, stale acknowledge (F-3, R2-5) | no `reg_ack` for another request | no failure in 198 stale-acknowledge sequences and 28 withdrawn writes in the bench; formal results in runs/mutant_proofs.rst | bench runs `stale_ack` and `reg_reset` in both sign-off runs of build Z2 |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | `flow/mythen_ec/setup.tcl`, doc/plan.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- The partition's fast-corner hold in shift mode is +0.038 ns in build Z2.
  The ECO stage times the functional constraints, so the scan paths keep
  their margin from global route.
- The top's ECO repairs the shift-mode removal check on `core_rst_n` only
  below its 0.05 ns margin. Other paths that only shift mode times are not
  repaired, and the top's shift-mode hold is +0.072 ns in build Z2.
- The held request fields cross on the argument that the next request rises
  at least one `reg_clk` period after the previous one fell. Right after a
  core reset, the core can copy the fields on the first edge at which it
  sees a request that is already falling. Within the 7.27 ns bound on paths
  between the clocks that copy could meet the fields of a request raised one
  cycle later. In build Z2 the request's crossing takes about 0.9 ns (its
  first stage has 6.363 ns of slack), which leaves 4.5 ns, but no check
  holds the layout to that.
- The `echo_est` -min budget is -0.01 ns, which builds Z and Z2 meet
  (`make rebudget`), but builds R and S needed -0.039 ns at `u_leg3`. A
  later top placement can miss it while flat timing passes
  (runs/rebudget.rst).
- The top's route stage took 27 minutes in build Z2, against 2 hours 10
  minutes in builds R and S, where the detailed router's violations lay in
  one patch of about 20 by 30 um above `u_leg1`'s north edge. Its cause was
  not found, so another placement may form it again (runs/signoff6.rst).
- `make signoff` stops at a level's route stage when the router or the
  antenna rounds leave any violation, and no stage repairs it afterwards.
- The partition's global route overflows in 41 cells over the SRAM pair,
  where the supply stacks to the SRAMs' Metal4 bars take the router's Metal5
  capacity. Detailed routing converges to no violation regardless.
- The antenna margins of the route stage (5% at cell pins, 35% at macro
  pins) rest on the sites of builds C and D, where OpenROAD's checker read
  an SRAM pin at 149.2 that the strict deck read at 211.2 (runs/antenna.rst).
- The register bridge of build Z2 has two faults that only the formal checks
  show (F-4 in doc/design_review.rst, runs/mutant_proofs.rst). On the first
  `reg_clk` edge of a register reset the held fields load the bus of a
  request that the host still holds after its acknowledge, and a core that
  leaves its own reset can then repeat that access with the new fields. A
  second register reset less than one `reg_clk` cycle after the first one's
  release lets a withdrawn request through with changed fields. Neither is
  mended, and no bench run shows either. The checks `reg_answer`,
  `reg_answer_modes`, `reg_answer_aligned`, `reg_fields` and
  `reg_fields_spaced` are refuted; `reg_answer_spaced`, with register resets
  at least three cycles apart, is proved.
- `formal/mutants/run_proofs.py` exits 1: besides those five checks, two
  checks of the `ack_low` mutant with clocks looser than the specification's
  are refuted, since a register cycle of two core cycles or less lets the
  mutant show. The three partition checks (`leg_select`, `leg_enable`,
  `seq_step`) are undecided at their 30-minute limit on this machine, and
  proved with a 2-hour limit in a scratch copy. Every proof rests on its
  harness's assumptions about the neighbouring level, and the register
  port's on a crossing model that bounds every path between the clocks by
  one core period.
- The partition bench that catches the partition's pass-phase mutant is an
  extra bench, which a release run does not count.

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
on both levels. It passed in about 7 minutes on 15 cores, beside two
builds, in a fresh clone at commit a8ea5d1, with an empty HOME.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run --record` at both levels, then flat
timing, the IR sum, the scan and reset simulations of both levels, the top's
views, the floorplan check on both routed databases and the strict antenna
check of both GDS files, and fails if any of them fails. Commit
`runs/signoff.csv` after it, since the runs rewrite it (set
`SIGNOFF_RECORD=` to compare against the committed figures instead). In
build Z2 of runs/signoff9.rst, on seven threads beside another build and
formal runs, the partition took 24 minutes to its views, the top 40 to GDS
(27 in its route stage), the partition's sign-off run 18, and the top's
2 hours 31 minutes, most of it in one single-threaded rule set of the kit's
DRC deck on the flat assembled GDS (`extra4.drc`). The top's route stage
took 2 hours 10 minutes in builds R and S (see the open items).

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
| `make BLOCK=mythen_leg eco` | hold and setup ECO on the routed partition, from the `rc` stage's parasitics; the final stage and the GDS read its result where `final(source)` in the level's setup is `5_2_eco` (both levels' are) |
| `make mtbf` | ngspice characterization of the synchronizer cell and each synchronizer's MTBF against 1e4 years (runs/synchronizer.rst), on the slacks in `scripts/mtbf/synchronizers.csv`, which `SYNC_RUN=build/signoff/LEVEL openroad -no_init -exit scripts/mtbf/sync_slack.tcl` reads from a sign-off run |
| `python3 formal/mutants/run_proofs.py` | formal checks of the mutant survivors and the register port, 62 minutes on four processes beside a build; exits 1 unless every check gives its expected result, which ten checks do not (runs/mutant_proofs.rst and the open items) |
| `make top-image-final` | the picture above |
| `make BLOCK=mythen_leg image-final` | the routed partition's picture |
| `make top-views` | the top's abstract and one timing view per corner, for chip integration |
| `make rebudget` | each partition port's slack split between the levels, from flat timing of the sign-off runs; `REBUDGET_FIRST=1` records the first budget as the one before, and `scripts/apply_budgets.py` writes the result into the partition's constraints and sign-off configuration (runs/rebudget.rst) |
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
