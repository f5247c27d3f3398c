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

The picture is the routed top level of build Z4 in runs/signoff11.rst,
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

Build Z4 of runs/signoff11.rst gives **SIGNOFF PASS** for the partition
`mythen_leg` (28 checks) and the top `mythen_ec` (30 checks, DRC with the
kit's extra rules included), and signoff/pending is empty. Its top was laid
out by `make signoff-build` at commit 71d1956 on copies of build Z3's
folders, where every partition stage found its inputs unchanged, and its ECO,
final and GDS stages at commit 26c2bf1. `make signoff` at commit 26c2bf1, on
a copy of that layout, ran no stage but the top's ECO, which copied the same
routed database, ran both sign-off runs and the project's own checks, and
passed as a whole: flat timing in all four contexts, the IR sum, the scan and
reset simulations of both levels, the register reset sweep, the top's views,
the floorplan checks of both levels and the strict antenna deck on both GDS
files. The layout needs no ECO script or metal change outside the flow's own
ECO stage, so the tree holds none.

The register port meets its outcome table after resets of either domain.
Only one register of the register side, the first stage of the synchronizer
`u_reset_seen_sync`, samples an asserted register reset, so no two registers
can take a reset's first edge on different `reg_clk` edges. A request after a
register reset is passed to the core on the fifth `reg_clk` edge after
`reg_rst_n` rises at the earliest, the third in test mode. Once released,
`reg_rst_n` must stay high across three rising `reg_clk` edges before it is
asserted again (doc/interface.rst, Resets). The bench holds to that and the
formal checks assume it. The bench runs `stale_ack`, `reg_reset` and
`test_mode` cover the outcomes and timing after core and register resets
(runs/reg_bridge_faults.rst). `make reset-sweep` simulates the bridge's
netlist with the kit's slow and fast cell delays and a register reset at 801
offsets around a `reg_clk` edge, and no request held through the reset is
passed on. The formal checks of the register port give their expected
results except two with clocks outside the specification
(runs/mutant_proofs.rst).

Two clean builds of one commit gave the same databases byte for byte on one
machine (builds F and G, runs/repeat.rst). Builds on different machines can
differ.

**RTL freeze.** The RTL was frozen at commit d867194. Each change since
mends a fault of the register port that a bench run, a formal check or a
simulation showed (runs/stale_ack.rst, runs/reg_bridge_faults.rst,
runs/mutant_proofs.rst).
The outline that 53% placed utilization in the partition gives, derived in
`doc/plan.rst` under "Outline at RTL freeze":

| Level | Width | Height | Area |
| --- | --- | --- | --- |
| Partition `mythen_leg` | 769.44 um | 937.44 um | 0.7213 mm2 |
| Die `mythen_ec` | 3192.00 um | 1277.64 um | 4.0782 mm2 |

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per sample | 16 | bench in both sign-off runs of build Z4 |
| Strobe to cleaned sample | 32 cycles | 28 | same |
| Cells, four partitions and top | about 88,000 | 88,801 synthesized (4 x 19,104 + 12,385) | both sign-off runs of build Z4 |
| Mutants, all modules | 26 of 30 | 28 of 30 (29 of 30 in the partition's run) | both sign-off runs of build Z4; survivors in runs/mutants.rst and runs/signoff11.rst |
| Mutants, control | 14 of 20 | 18 of 20 (20 of 20 in the partition's run) | same |
| Line and branch coverage | 90% | 100% lines, 100% branches | same |
| Register access time | 16 `reg_clk` cycles, 24 for a freeze of an adapting leg | 12 and 16 at most | every bench run, runs/reg_bridge_faults.rst |
| Partition setup, slow corner, extracted | slack 0 | +0.251 ns | partition sign-off run, build Z4 |
| Partition hold, fast corner, extracted | slack 0 | +0.055 ns func, +0.038 ns shift | same |
| Partition clock slew, typical corner | 150 ps | 104 ps worst | same |
| Partition DRC and LVS | no marker | 0 markers, LVS clean | same |
| Partition power, typical corner, workload | - | 20.89 mW | same |
| Partition utilization, placed / global route | 53% | 54.0% / 58.5% | stage logs of build Z3, whose partition build Z4 reuses |
| Partition global-route overflow | 0 | 41 cells, over the SRAM pair | same |
| Partition rebudget from flat timing | exactly one, each port's budget before and after with its worst context | one, from the first budget by flat timing of build Z, every port and `core_rst_n` in shift mode included; build Z4's top uses less than every budget | runs/rebudget.rst, `make rebudget` on build Z4 (runs/signoff11.rst) |
| Top setup, slow corner, extracted | slack 0 | +0.322 ns | top sign-off run, build Z4 |
| Top hold, fast corner, extracted | slack 0 | +0.092 ns func, +0.068 ns shift (a removal check) | same |
| Top slew, capacitance, fanout | the kit's and the SDC's limits | met | same |
| Top routing and LVS | no short | 0 router violations, LVS clean | same |
| Top power, typical corner, workload | - | 97.04 mW | same |
| Top DRC | no marker | 0 markers | same |
| Strict antenna deck, both levels' GDS | ratio 200 | no marker at either level | `make antenna-strict`, build Z4 |
| Flat timing, four contexts, 3 corners, 2 modes | slack 0 | setup +0.251 ns (func, slow), hold +0.060 ns (fast) | `make flat-timing`, build Z4 |
| Static IR drop, sum of both levels | 3% | 0.058% (partition) + 1.002% (top) = 1.060% on VDD, 0.308% on VSS | `make ir-sum`, build Z4 |
| Scan shift, every chain | no wrong bit | 8 partition chains and 9 top chains pass | `make scan-sim-leg scan-sim-top`, build Z4 |
| Four-state reset, control outputs | none unknown | all known at both levels | `make reset-x-leg reset-x-top`, build Z4 |
| Floorplan check, both levels | chains, channels, mirroring, bare synchronizer nets | pass | `scripts/check_floorplan.py` on both levels of build Z4 |
| Synchronizer MTBF, slow corner | 1e4 years each | 1.54e13 years lowest (the request synchronizer), seven synchronizers | `make mtbf` on build Z4's slacks, runs/signoff11.rst |
| Register port after core and register resets (F-3, F-4, F-5, R2-5) | no `reg_ack` for another request, no access with fields that no request carried | no failure in 206 sequences after core resets (`stale_ack`), 28 withdrawn writes, 104 register resets just after a core reset and 12 at the shortest reset spacing (`reg_reset`); formal answer and field checks proved with resets spaced as the interface requires; no request passed at 801 reset offsets around a `reg_clk` edge with slow and with fast cell delays (`make reset-sweep`) | bench in both sign-off runs of build Z4, runs/reg_bridge_faults.rst, runs/mutant_proofs.rst |
| Partition released a cycle after the top (R2-4) | outputs unchanged | equal on every cycle, each partition in turn | runs/reset_offset.rst |
| Channels between partitions | 30 um | 26.88 um | `flow/mythen_ec/setup.tcl`, doc/plan.rst |
| Die aspect | about 2.5:1 | 2.50:1 (3192.00 x 1277.64 um) | runs/place12.rst |

## Open items

- A register reset asserted again before the third rising `reg_clk` edge
  after the previous one's release reaches the register side's reset
  synchronizer before it has seen the release, so it merges with the
  previous reset, keeps the low samples of `reg_req` taken in it, and a
  request held through it is passed on. The RTL is not changed for this: the
  interface requires the spacing (doc/interface.rst, Resets), and the bench
  fails any closer reset.
- `make reset-sweep` has no wire delays, an ideal clock and no setup or hold
  checks, so a flip-flop sampling inside its window takes a clean 0 or 1. It
  sweeps one sequence, a read held through a reset at 50 MHz, in functional
  mode only.
- The held request fields cross on the argument that the next request rises
  at least one `reg_clk` period after the previous one fell. Right after a
  core reset, the core can copy the fields on the first edge at which it
  sees a request that is already falling. Within the 7.27 ns bound on paths
  between the clocks that copy could meet the fields of a request raised one
  cycle later. In build Z4 the request's first stage has 6.354 ns of slack,
  so its crossing takes about 0.9 ns, which leaves 4.5 ns, but no check
  holds the layout to that. The fields can also load on the first two or
  three edges of a register reset, before `reset_seen` rises. That they reach
  the core only after its last copy of the withdrawn access rests on the
  8 ns input delay of `reg_req` and the same bound (doc/plan.rst, Register
  domain), and no simulation checks it.
- The partition's fast-corner hold in shift mode is +0.038 ns in build Z4.
  The ECO stage times the functional constraints, so the scan paths keep
  their margin from global route.
- The top's fast-corner slack in shift mode is +0.068 ns in build Z4, the
  removal check of the register reset synchronizer's clear against
  `reg_rst_n`, which only shift mode times. The ECO stage does not repair
  paths that only shift mode times, nor a synchronizer's stage net, whose
  worst hold (the top's core reset synchronizer into `g_leg[0].u_control`)
  is +0.175 ns in build Z4 and was +0.034 ns in build Z3.
- The `echo_est` -min budget is -0.01 ns, which build Z4 meets with a top
  share of +0.029 ns (`make rebudget`), but builds R and S needed -0.039 ns
  at `u_leg3`. A later top
  placement can miss it while flat timing passes (runs/rebudget.rst).
- The top's route stage took 25 minutes in build Z4, against 2 hours 10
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
- `formal/mutants/run_proofs.py` exits 1. Two checks of the `ack_low`
  mutant with clocks looser than the specification's are refuted, since a
  register cycle of two core cycles or less lets the mutant show. The three
  partition checks (`leg_select`, `leg_enable`, `seq_step`) were undecided
  at their 30-minute limit on the bridge of commit 40146c4 and proved with a
  2-hour limit in a scratch copy, and were not run again since, as no
  partition file changed. The register port checks, now with a 2-hour limit,
  last ran on the bridge of commit 71d1956. Every proof rests on its harness's assumptions
  about the neighbouring level, and the register port's on a crossing model
  that bounds every path between the clocks by one core period.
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
drawn gates that must fail and one that must pass, the register reset sweep
on the bridge and on the earlier bridge that it must fail, and `signoff run
--early` on both levels. It passed in about 9 minutes on 15 cores, beside a
sign-off run, in a fresh clone at commit b56d317 with an empty HOME, and
again alone at commit bf03bec.

`make signoff` is the full build and sign-off: it takes both levels from a
clean checkout to GDS, runs `signoff run --record` at both levels, then flat
timing, the IR sum, the scan and reset simulations of both levels, the
register reset sweep, the top's views, the floorplan check on both routed
databases and the strict antenna check of both GDS files, and fails if any
of them fails. Commit
`runs/signoff.csv` after it, since the runs rewrite it (set
`SIGNOFF_RECORD=` to compare against the committed figures instead). In
build Z3 of runs/signoff10.rst, on seven threads beside formal runs and
another sign-off run, the partition took 23 minutes to its views and the top
37 to GDS (27 in its route stage). In build Z4 of runs/signoff11.rst the
partition's sign-off run took 13 minutes and the top's 2 hours 12 minutes,
most of it in one single-threaded rule set of the kit's DRC deck on the flat
assembled GDS (`extra4.drc`). The top's route stage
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
| `make reset-sweep reset-sweep-bad` | the register bridge's netlist with slow and fast cell delays and `reg_rst_n` asserted at 801 offsets around a `reg_clk` edge, and the same on the bridge of commit b182e01 as a patch, where it must fail (runs/reg_bridge_faults.rst) |
| `make BLOCK=mythen_leg congestion` | global-route probe and report of the placed partition |
| `make antenna-strict` | the strict antenna deck on the top's GDS (`ANTENNA_BLOCK=mythen_leg` for the partition's) |
| `make antenna-strict-bad` | the same check on drawn gates, where it must fail |
| `make BLOCK=mythen_leg eco` | hold and setup ECO on the routed partition, from the `rc` stage's parasitics; the final stage and the GDS read its result where `final(source)` in the level's setup is `5_2_eco` (both levels' are); where the repair changes nothing the stage copies the routed database |
| `make mtbf` | ngspice characterization of the synchronizer cell and each synchronizer's MTBF against 1e4 years (runs/synchronizer.rst), on the slacks in `scripts/mtbf/synchronizers.csv`, which `SYNC_RUN=build/signoff/LEVEL openroad -no_init -exit scripts/mtbf/sync_slack.tcl` reads from a sign-off run |
| `python3 formal/mutants/run_proofs.py` | formal checks of the mutant survivors and the register port, about an hour on four processes beside a build; exits 1 unless every check gives its expected result, which the two register port checks with loose clocks and, at the default 30-minute limit, the three partition checks do not (runs/mutant_proofs.rst and the open items) |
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
