Third pass: wire model, repair and the top's misses
===================================================

The third pass rebuilt the partition from synthesis and then the top from
synthesis with the partition's new views, on seven threads
(``NUM_THREADS`` 7). It answers the misses of the second pass in
runs/route1.rst. Flow figures are from the stage logs, sign-off figures from
the sign-off runs' reports.

The wire model
--------------

In the second pass the top's worst path read +0.326 ns at global route and
-1.132 ns at sign-off, and the window registers drove 0.70 pF at global route
and 1.06 pF at sign-off. The routed nets of both second-pass databases were
fitted against the capacitance that sign-off's extraction gave them
(``6_final.def`` against ``parasitics/slow_1p08V_125C.spef``, least squares on
the routed length on each layer, nets of 200 um and more). The values are
nominal, before the corner factor below.

.. list-table:: Wire capacitance (fF/um)
   :header-rows: 1

   * - Layer
     - Platform ``setRC.tcl``
     - Fit, partition (1,073 nets)
     - Fit, top (1,496 nets)
     - Median of nets with 80% of their length on the layer
   * - Metal2
     - 0.169
     - 0.148
     - 0.097
     - 0.156 (partition, 4 nets)
   * - Metal3
     - 0.183
     - 0.159
     - 0.169
     - 0.168 / 0.166
   * - Metal4
     - 0.166
     - 0.176
     - 0.146
     - 0.174 / 0.180
   * - Metal5
     - 0.086
     - 0.176
     - 0.217
     - 0.198 (22 nets) / 0.210 (269 nets)

Only Metal5 is far off, by a factor of 2.3 to 2.5, and the top routes 41% of
its wire there. Sign-off's SPEF files carry ``*C_UNIT 1.12 PF`` at the slow
corner and ``0.88 PF`` at the fast corner over the same extracted values, so
every estimate was 12% low at the slow corner besides. ``flow/lib/kit.tcl``
now sets Metal5 to 0.20 fF/um and scales each corner's capacitance by the
same factors (``read_wire_model`` in ``flow/lib/common.tcl``). Resistance is
left as the platform gives it: the fit gave 0.44 ohm/um on every layer and
20 ohm a via, against the platform's 0.63 to 2.54 ohm/um with 2 ohm a via.

Re-estimated with the new model, the second pass's global-route databases
read -1.702 ns (top) and -0.127 ns (partition), against sign-off's -1.132 and
+0.281 ns on the routed layouts: the estimate is now 0.4 to 0.6 ns
pessimistic where it was 0.25 to 1.46 ns optimistic. The repair margin at
global route (``grt(setup_margin)``) went from 0.5 to 0.1 ns.

The final stage now writes one SPEF a corner, scaled with ``adjust_rc`` (which
scales the extracted values, not the last adjusted ones), and reads each with
``read_spef -corner``. Before, it did not read the SPEF that it wrote, and
its hold figures did not match sign-off's (-0.38 ns against +0.085 ns on the
partition in the second pass).

Partition
---------

Changes, each from a second-pass report:

* The wire model above.
* Far registers on upper tree nets move to a leaf buffer (``cts(max_sink_distance)``
  150 um). The tree builder hangs single registers on nets that also drive
  leaf buffers; the clock pin that broke the slew limit hung on such a net,
  which crossed the SRAM pair to a register 400 um from its driver. A first
  try with ``repair_clock_nets -max_wire_length 200`` (with the warning
  ``RSZ-0065 max wire length less than 1388u increases wire delays``) put 34
  buffers on 20 tree nets and spread the register arrivals from 1.474 to
  1.860 ns out to 1.698 to 2.537 ns, so it was dropped. The move touched 4
  registers, 48 to 131 um from their new leaf buffer; one more found no leaf
  buffer with room under the fanout limit of 8::

      4_cts: gen_lane\[8\].u_multiplier.lower\[4\]$_DFF_P_ moved from clknet_6_20__leaf_core_clk_regs to clknet_leaf_223_core_clk_regs, 130.7 um away
      4_cts: gen_lane\[10\].u_multiplier.product\[3\]$_DFF_P_ hangs far from clknet_6_28__leaf_core_clk_regs, and no leaf buffer has room

* Repair at global route in two rounds. With the new model, setup repair
  strung 52 ``rebuffer`` cells in series on a side path of the coefficient
  select (``coef_req_q`` to ``u_coef_access.held_address[5]``, 180 um apart),
  and the stage ended at -2.462 ns. Removing the chain and sizing again gave
  +0.132 ns before legalisation, but -0.469 ns once the changed nets were
  routed again (``_33782_``, an ``a21o_1``, then drove 252 fF). The stage now
  repairs, removes chains, legalises and reroutes, and repairs once more on
  the rerouted nets before hold repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Violations
     - Cell area (um2), utilization
   * - 3_place (estimate)
     - +0.378
     - -
     - -
     - -
     - 292,347, 54.0%
   * - 4_cts (estimate)
     - +0.229
     - +0.111 / +0.051
     - -
     - -
     - 312,859, 57.8%
   * - 5_1_grt before repair
     - -1.289
     - +0.031 / -0.060
     - -
     - -
     - -
   * - 5_1_grt after round 1
     - -0.507
     - -
     - -
     - -
     - -
   * - 5_1_grt after round 2 and hold repair
     - +0.106
     - +0.099 / +0.052
     - 65 cells, all over the SRAM pair
     - -
     - 314,377, 58.1%
   * - 5_route
     - -
     - -
     - -
     - 0 (router), 0 antenna after three rounds (149, 10 and 1 diodes)
     - -
   * - 6_final (per-corner SPEF)
     - +0.390
     - +0.064 / +0.022
     - -
     - -
     - -
   * - Sign-off, extracted
     - +0.390
     - +0.022 (fast)
     - -
     - 0 DRC markers, LVS clean
     - 315,260

The final stage's figures now equal sign-off's. The partition's sign-off run
(``signoff run signoff/mythen_leg.toml -j 6 --record``) ends::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with power 21.08 mW and wire length 952,550 um. The run before it failed
only on the stale pending row of ``clocks``, which was then removed.

Top level
---------

Changes, each from a second-pass report:

* The wire model above, and the two-round repair at global route.
* The rows stop one row below the north edge (``floorplan(north_margin)``
  3.78 um), so that the stacks from the top row's rail to the TopMetal1
  straps no longer meet the north pins on Metal4.
* ``cts(hold_margin)`` from 0.05 to 0.1 ns: in a trial build (below) the
  fast-corner hold fell by 0.051 ns from global route to the extracted
  layout, to +0.008 ns.
* The ``[[inserted]]`` entry of ``signoff/mythen_ec.toml`` holds the
  partitions' ``scan_in`` pins at 0. With ``scan_en`` at 0 a partition reads
  none of them, so ``equiv`` and ``rtl`` compare the functional logic alone;
  both pass (``signoff run --only equiv`` and ``--only rtl``).

A trial build of the top from the floorplan in a separate working copy, with
the second pass's partition views, came out clean first: setup -1.686 ns
before repair at global route, +0.216 ns after it (estimate), no slew,
capacitance or fanout miss at the estimate, 0 router violations, and
``signoff run --only slack,electrical,routing,clocks`` passing all four
(setup +0.077 ns, hold +0.008 ns, both equal to the final stage's own
figures). The window registers now drive 0.18 pF each, through two wire
buffers (``wire7621``, ``wire7622``) that repair at global route put in.

The top was then built from synthesis with the third pass's partition views
(mean register arrival 1.099 ns at the slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Router violations
   * - 3_place (estimate)
     - +0.859
     - -
     - -
     - -
   * - 4_cts (estimate)
     - +0.687
     - +0.291 / +0.104
     - -
     - -
   * - 5_1_grt before repair
     - +0.230
     - +0.149 / +0.018
     - -
     - -
   * - 5_1_grt after both rounds and hold repair
     - +0.337
     - +0.321 / +0.106
     - 1 cell in the congestion report, 0 in the router's final summary
     - -
   * - 5_route
     - -
     - -
     - -
     - 0, with 91 antenna diodes
   * - 6_final (per-corner SPEF)
     - +0.518
     - +0.228 / +0.058
     - -
     - -

The top's sign-off run (``signoff run signoff/mythen_ec.toml -j 8
--record``, started once the stale pending rows of ``slack``,
``electrical``, ``routing``, ``lvs`` and ``drc`` had been removed) ends::

    PASS  drc          3 of 3 items passed, 6459 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.518 ns, hold +0.071 ns, power 97.50 mW and wire length
1,993,700 um. The DRC deck's latch-up part (``extra4.drc``, rules LU.c and
LU.c1) ran single-threaded for 108 minutes of that; on the second pass's GDS
it had taken 125 minutes and found nothing, the two M4.b markers at the north
pins being the only ones of that run. ``make ir-sum`` adds 0.056% (partition)
and 0.874% (top) to 0.929% on VDD.

Flat timing
-----------

``make flat-timing FLAT_JOBS=3`` on both sign-off runs::

    mode   corner  setup_wns_ns  hold_wns_ns  hold_failing
    func   slow    0.045         0.011        0
    func   fast    1.466         -0.016       14
    func   typ     0.977         -0.006       2
    shift  fast    6.170         -0.016       14

The hold misses are outputs of all four ``cnv_clean`` buses (7 of ``cnv_clean3``, 4 of ``cnv_clean0``). Their output
delays count from the register nearest the mean clock arrival
(``at_mean_arrival``), which in flat timing is a partition register, since the
partitions hold 7,028 of the 9,332 registers. That reference lay at 2.839 ns
at the slow corner and 1.055 ns at the fast corner, against the top's own
mean of 2.233 and 0.928 ns: the top's tree put the partitions' registers
0.6 ns late at the slow corner. The worst setup path (+0.045 ns, ``scan_in[6]``
into ``history[337]``) has its input delay counted from the same reference.

The top's tree taps each partition's clock pin by the mean register arrival
that ``flow/lib/views.tcl`` writes beside the timing views (1.099 ns at the
slow corner). That script extracted the routed partition but never read the
SPEF, and the timing engine takes extracted parasitics only from SPEF: in a
probe session, ``extract_parasitics`` followed by
``report_parasitic_annotation`` reported ``Found 23229 unannotated
drivers``. The views and that figure therefore had no wire delay. The final
stage had the same fault, which is why its hold figures never matched
sign-off's in the earlier passes.

Fourth pass: views with parasitics and balanced partition clocks
-----------------------------------------------------------------

``flow/lib/views.tcl`` now writes a SPEF for its corner, scaled as
sign-off scales it, and reads it before it writes the timing view and the
mean arrival. The partition's mean register arrival became 1.384 ns at the
slow corner (from 1.099), 0.874 ns typical and 0.597 ns fast (from 0.480),
and its Liberty's clock tree paths 1.098 to 1.754 ns at the slow corner (from
0.92 to 1.10).

A trial build of the top in a separate working copy with those views showed
the next fault. The tree builder put the partition pins 0.26 to 0.47 ns too
early for the mean arrival (``u_leg3 taken from clknet_1_1_3_core_clk, 0.468
ns from its target``), and the retap can only move a pin to an earlier net.
So ``flow/lib/cts.tcl`` now adds (``cts(partition_delay_*)``) ``sg13g2_buf_8`` cells in
front of each partition's clock pin until its slow-corner arrival is within
half a buffer delay of the target::

    4_cts: u_leg0 clock pin behind 2 delay buffers, -0.010 ns from its target
    4_cts: u_leg1 clock pin behind 3 delay buffers, 0.034 ns from its target
    4_cts: u_leg2 clock pin behind 2 delay buffers, 0.040 ns from its target
    4_cts: u_leg3 clock pin behind 3 delay buffers, 0.005 ns from its target

The pins then lay 1.31 to 1.39 ns before the top's mean at the slow corner
(target 1.384) and 0.55 to 0.62 ns at the fast corner (view 0.597): the
buffers track the partition's own tree across corners. The routed trial
failed one capacitance limit (``u_window.win_update[96]$_DFF_P_/Q 321.3 fF
(at most 300)``), on a net that had come back to 0.27 pF at the estimate
after the first round of repair at global route, so the second round now
runs ``repair_design`` again before hold repair. The trial's second build passed
``signoff run --only parasitics,slack,electrical,clocks,routing`` (setup
+0.280 ns, hold +0.074 ns), and flat timing on it passed in every mode and
corner (worst setup +0.280 ns, worst hold +0.028 ns at the fast corner).

A first full rebuild with these changes went through the partition (setup
+0.266 ns, hold +0.025 ns at the final stage, 40 overflowing cells over the
SRAM pair) and failed at the top's global route::

    5_1_grt_round_1: slow corner WNS 0.098 ns, TNS 0.000 ns
    5_1_grt_round_2: slow corner WNS -3.684 ns, TNS -54.557 ns

Two further rounds of repair on the same database left -1.618 ns.
The worst path starts at ``g_leg[2].u_subtract.estimate[16]``, whose output
net came back from the second reroute at 0.817 pF, although its loads lie
within 220 um: a detour round the overflowing routing cells at x 1713 to
1793 um, y 957 to 1001 um. There the window block (240 registers anchored
in rows from x 1416 to 1776 um) and the estimate block of ``u_leg2`` (17
registers anchored from x 1596 um in the first row) are placed over each
other by ``flow/mythen_ec/floorplan.tcl`` and left to the legaliser. Two builds of the same flow gave
+0.163 ns (trial) and -3.684 ns (rebuild) at this step, so the result
depended on how that crowded corner routed. ``flow/mythen_ec/floorplan.tcl``
now anchors the window block one row higher, clear of the estimate row.

The partition's first sign-off run on the rebuilt partition failed ``drc``
and ``lvs`` only because its GDS was from the earlier build: ``make views``
needs the routed database but not the GDS (``make signoff`` builds the GDS
first). With the GDS written again, the run passed::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +0.266 ns, hold +0.025 ns at the fast corner, 40 overflowing
global-route cells over the SRAM pair and a cell area of 315,340 um2.

The top was then built from synthesis with the stage scripts run one after
another in a separate working copy of the same files, on seven threads, and
its build folder copied into ``build/mythen_ec``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Router violations
   * - 3_place (estimate)
     - +0.541
     - -
     - -
     - -
   * - 4_cts (estimate)
     - +0.352
     - +0.347 / +0.100
     - -
     - -
   * - 5_1_grt before repair
     - -0.425
     - +0.128 / +0.032
     - -
     - -
   * - 5_1_grt after both rounds
     - +0.105
     - +0.330 / +0.103
     - 6 cells in the congestion report
     - -
   * - 5_route
     - -
     - -
     - -
     - 0, with 93 antenna diodes
   * - 6_final (per-corner SPEF)
     - +0.162
     - +0.233 / +0.057
     - -
     - -

At the final stage the partition pins lay 1.30 to 1.48 ns before the top's
mean register arrival at the slow corner (view 1.388 ns) and 0.55 to 0.62 ns
at the fast corner (view 0.599 ns). ``signoff run --only
parasitics,slack,electrical,clocks,routing`` on it passed all five. Flat
timing (``scripts/flat_timing.py`` on that run and the partition's sign-off
run) passed in every mode and corner::

    mode   corner  setup_wns_ns  hold_wns_ns
    func   slow    0.162         0.103
    func   fast    1.657         0.030
    func   typ     1.260         0.069
    shift  slow    4.063         0.103
    shift  fast    5.954         0.030
    shift  typ     5.293         0.069

The worst setup path of the flat design is now the top's own, as alone.

The top's full sign-off run on this layout (``signoff run
signoff/mythen_ec.toml -j 8 --record``) ends::

    PASS  drc          3 of 3 items passed, 6749 s
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.162 ns, hold +0.051 ns, power 97.84 mW and wire length
1,984,000 um. ``make ir-sum`` adds 0.055% and 0.906% to 0.960% on VDD.
