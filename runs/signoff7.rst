Bare synchronizer nets and the partition's ECO hand-off
======================================================

Build U is ``make signoff`` in a fresh clone at commit 7f17ba7, started
from an empty build folder. It is the first clean build with two changes
over build S (runs/signoff6.rst).

* ``protect_synchronizers`` (``flow/lib/common.tcl``) marks each
  synchronizer's first-stage output net do-not-touch before the repairs of
  placement, clock tree, global route and ECO. Hold repair had put two
  delay cells of 0.24 ns each (fast corner) on that net of the top's request
  synchronizer in builds R and S, to cover a clock skew of 0.134 ns between
  two leaf buffers against the 0.15 ns hold margin of the top's repairs. At
  the slow corner the cells took 0.64 ns from the first stage's resolution
  time.
* The partition hands off its ECO database (``final(source)`` at
  ``5_2_eco``), as build T had done with reused stages.

The floorplan check gained a ``synchronizers`` item, which counts the first
stages (one in the partition, four in the top) and fails where a first
stage's Q net does not reach a flip-flop's D pin directly.

Result
------

``make signoff`` passed as a whole in 3 hours 53 minutes on seven
threads, beside other runs: SIGNOFF PASS at both levels, flat timing in all
four contexts, the IR sum, the scan and reset simulations, the top's views,
the floorplan checks of both routed databases (the new ``synchronizers``
item included) and the strict antenna deck on both GDS files::

    PASS  synchronizers: 4 first stages, target 4, 0 not joined to a second stage by a bare net []
    FLOORPLAN PASS mythen_ec: 0 failed []
    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both sign-off runs and the project's checks passed

The top's setup slack fell from +0.703 to +0.520 ns and flat setup from
+0.479 to +0.389 ns, with a different placement of the top. In both builds
the worst functional-mode paths at the slow corner are scan paths, which
that mode times as well. In build U the worst runs from ``u_leg2``'s scan
output to the lockup latch in front of ``u_leg3`` (``setup.rpt`` of the
sign-off run)::

    0.5199 u_leg2 scan_lockup_u_leg3_3
    0.5448 scan_in[1] g_leg[1].u_control.gear_left[3]$_SDFFE_PN1P_

and in build S from ``scan_in[1]`` (+0.703 ns). The lockup path was not
compared between the two builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build S
     - Build U
   * - Partition setup, slow, extracted
     - +0.278 ns
     - +0.283 ns
   * - Partition hold, fast, func / shift
     - +0.030 / +0.030 ns
     - +0.048 / +0.032 ns
   * - Partition cell area
     - 317,066 um2
     - 317,411 um2
   * - Partition power, typical, workload
     - 21.08 mW
     - 21.10 mW
   * - Partition global-route overflow
     - 59 cells
     - 52 cells
   * - Top setup, slow, extracted
     - +0.703 ns
     - +0.520 ns
   * - Top hold, fast, func / shift
     - +0.084 / +0.070 ns
     - +0.071 / +0.065 ns
   * - Top cell area
     - 301,020 um2
     - 301,154 um2
   * - Top power, typical, workload
     - 97.89 mW
     - 97.98 mW
   * - Top route stage
     - 2 h 10 min
     - about 37 min
   * - Flat timing, setup (func, slow) / hold
     - +0.479 / +0.036 ns
     - +0.389 / +0.065 ns
   * - IR drop sum, VDD / VSS
     - 0.817% / 0.305%
     - 0.957% / 0.331%
   * - Request synchronizer, first stage's slack, slow
     - 5.721 ns (build R)
     - 6.361 ns

Partition ECO
-------------

The partition's ECO added 8 cells and rerouted 16 nets without a violation::

    5_2_eco: 8 cells added, 0 resized
    5_2_eco: 0 detailed routing violations, 0 nets with antenna violations
    5_2_eco: slow setup WNS +298 ps, was +298 ps
    5_2_eco: fast hold WNS +53 ps, was +29 ps

The sign-off run read +0.048 ns in functional mode. Shift-mode hold stays
at +0.032 ns, on scan paths, because the ECO times the functional
constraints only.

Synchronizers
-------------

OpenSTA on the routed top of build U (``6_final.odb`` with its SPEF files,
``report_checks -from`` each first stage's clock pin) reads the setup slack
of each first stage, which is the time it has to resolve::

    u_reg_core.u_request_sync.stage1   6.361 ns   (5.721 ns with the delay cells of build R)
    u_reset_sync.stage1                6.355 ns
    u_reg_bridge.u_ack_sync.stage1     19.080 ns of 20 ns (reg_clk)
    u_reg_bridge.u_reset_sync.stage1   19.062 ns
    mythen_leg u_reset_sync.stage1     6.364 ns

The request synchronizer's first stage now drives both pins of its second
stage directly. Its hold slack at the fast corner is +0.173 ns. The two
stages still hang on different leaf buffers, 0.116 ns apart in clock
arrival (0.134 ns in build S), and the common part of their clock paths
gives 0.116 ns back as reconvergence pessimism. The partition's
synchronizer had no repair cell before and has none now.
``make mtbf`` (runs/synchronizer.rst) on these slacks gives 1.65e13 years
for the request synchronizer at the slow corner, against 3.91e10 years with
build R's delay cells::

    u_reg_core.u_request_sync                  core_clk   6.361   25.000    1.65e+13      1.10e+36  PASS
    mythen_leg u_reset_sync                    core_clk   6.364   17.188    2.47e+13      1.69e+36  PASS
    mtbf: PASS

The new floorplan item fails on build S's routed top and on the damaged
case, which now also puts a delay cell in front of a second stage::

    FAIL  synchronizers: 4 first stages, target 4, 1 not joined to a second stage by a bare net ['u_reg_core.u_request_sync.stage1$_DFF_P_']
    FAIL  synchronizers: 1 first stages, target 1, 1 not joined to a second stage by a bare net ['u_reset_sync.stage1$_DFF_P_']

The damaged case first has to clear the net's mark. OpenDB refuses to
disconnect a pin from a do-not-touch net (ODB-0372), which is how CI first
stopped on it.

Top route
---------

The top's first detailed route converged in four iterations, and the
antenna and margin rounds after it in four to eight each. The route stage
took about 37 minutes, against 2 hours 10 minutes in build S. The patch above
``u_leg1`` that held the router in builds R and S did not form. Its cause
was not found, so a later placement may form it again::

    round 1   13303  2839  2742  70  0
    round 2   3480  313  258  68  9  9  5  5  0
    round 5   351  38  24  0

Build V, the top with the fix of fault F-3
------------------------------------------

Build V copied build U's folder and ran ``make top-gds`` at commit 5a2cf05,
which holds the register bridge's new tag synchronizer (runs/stale_ack.rst).
The partition's stages were reused unchanged, and the top was built again
from synthesis to its assembled GDS in about 50 minutes. No sign-off run
was made on it. Placement kept five nets bare, global route ended at
+0.319 ns setup and +0.150 ns fast-corner hold, and the route stage ended
with no violation after six rounds::

    protect_synchronizers: 5 nets kept free of repair cells: u_reg_bridge.u_ack_sync.stage1, u_reg_bridge.u_ack_tag_sync.stage1, u_reg_bridge.u_reset_sync.stage1, u_reg_core.u_request_sync.stage1, u_reset_sync.stage1
    PASS  synchronizers: 5 first stages, target 5, 0 not joined to a second stage by a bare net []
    FLOORPLAN PASS mythen_ec: 0 failed []

OpenSTA on its routed top read 19.066 ns of slow-corner setup slack from
``u_ack_tag_sync``'s first stage and +0.171 ns of fast-corner hold to its
second, and 6.354 to 19.085 ns for the other four synchronizers.

Not checked
-----------

* The ECO times only the functional constraints, so the partition's
  shift-mode hold (+0.032 ns) was not repaired by it.
* The skew of 0.116 ns between the request synchronizer's two leaf buffers
  was left as the clock tree built it. No placement rule keeps the two
  stages on one leaf.
* The partition's shift-mode ``core_rst_n`` budget of commit 0cd2c2c and the
  register bridge's fix of commit a6bca87 came after this build and are not
  in it.
