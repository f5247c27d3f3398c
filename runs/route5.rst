Builds at a fixed path, with the final budgets
==============================================

Three clean builds ran from fresh clones on seven threads (``NUM_THREADS``
7, ``signoff run -j 4``), with the OpenROAD stages at a fixed path and the
repairing stages on one thread (runs/repeat.rst).

* Build F: ``make signoff`` at commit 7d65bc6, which adds the fixed path,
  stops the route stage on antenna violations and tightens the top's repairs.
* Build G: ``make signoff-build`` at the same commit in a folder with a
  longer path, to compare with F.
* Build R: ``make signoff`` at commit a1bd9fa, with the partition's final
  port budgets (runs/rebudget.rst) and up to eight antenna rounds.

Flow figures are from the stage logs, sign-off figures from the sign-off
runs' reports.

The top's repairs
-----------------

In build E2 the top's worst path at sign-off (+0.123 ns) started at
``g_leg[2].u_subtract.estimate[9]``, whose output drove 0.38 pF at 1.0 ns of
slew, and ran through a ``nor3_2`` that drove 0.17 pF at 1.71 ns::

     4  380.6974    0.9992    0.9866    3.8283 v g_leg[2].u_subtract.estimate[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     1  171.9951    1.7089    1.6715    5.4998 ^ _13708_/Y (sg13g2_nor3_2)

Both nets lay within the Liberty's limit of 2.5 ns less the 30% margin of
``repair_design``. The global route's setup repair had stopped at its 0.1 ns
margin (+0.104 ns), and this time the extracted layout read no better. Its
fast-corner hold stopped at +0.075 ns against a margin of 0.1 ns, on a scan
link between two leaves of the tree 0.2 ns apart, and sign-off read +0.022
ns.

Commit 7d65bc6 gives the top's repairs a slew limit of 1.25 ns, half the
Liberty's, a setup margin of 0.3 ns at global route and a hold margin of
0.15 ns. The limit is set in the flow only (``set_repair_slew_limit``), so
the final SDC and sign-off keep the Liberty's. On build E2's floorplan the
top's global route then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - E2
     - With the new settings
   * - Setup, slow corner
     - +0.104 ns
     - +0.358 ns
   * - Hold, fast corner
     - +0.075 ns
     - +0.150 ns
   * - Overflow
     - 6 cells
     - 1 cell
   * - Cell area
     - 292,641 um2
     - 301,884 um2

Six slew misses against the new limit remained, all on the ``scan_en``
buffer tree (1.46 to 1.53 ns), whose buffers are fixed. They are within the
Liberty's limit.

Build F
-------

Builds F and G gave the same databases at every stage (runs/repeat.rst), in
38 minutes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Global route: setup / fast hold / overflow cells
     - +0.152 / +0.051 ns / 72
     - +0.347 / +0.151 ns / 1
   * - Final stage: setup / fast hold (extracted)
     - +0.534 / +0.008 ns
     - +0.459 / +0.125 ns
   * - Antenna rounds in the route stage
     - 4
     - 5, the fifth on the checker's violations
   * - Sign-off setup, slow corner
     - +0.534 ns
     - +0.459 ns
   * - Sign-off hold, fast corner
     - +0.008 ns (func and shift)
     - +0.066 ns (shift; +0.090 ns func)
   * - Clock slew, worst
     - 102 ps
     - 69 ps
   * - Power, typical corner, workload
     - 21.09 mW
     - 97.81 mW
   * - Static IR drop on VDD
     - 0.065%
     - 0.921%
   * - Cell area
     - 316,742 um2
     - 301,624 um2
   * - DRC run time
     - 541 s
     - 5,446 s
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

The top's margins are those that the new repair settings promised at global
route: setup +0.459 ns and hold +0.066 ns, against +0.123 and +0.022 ns in
build E2, for 2.8% more cell area and 0.17 mW more power. The worst setup
path is now a scan link in functional mode, from ``u_leg2/scan_out[3]``
through a hold delay cell to the lockup latch in front of ``u_leg3``, which
closes on the falling edge::

     4  220.4283    0.6968    2.9352    4.2860 ^ u_leg2/scan_out[3] (mythen_leg)
     1  111.6222    0.7140    1.4112    5.6972 ^ hold9170/X (sg13g2_dlygate4sd3_1)
                    0.7162    0.0320    5.7292 ^ scan_lockup_u_leg3_3/D (sg13g2_dllrq_1)

The partition's hold fell from +0.051 ns at global route to +0.008 ns at
sign-off, on the data inputs of SRAM 2 from ``gen_lane[8].wdata``, against
+0.046 ns in build E2. The global route's hold margin is 0.05 ns at the
partition, and the routes to the SRAM pins took up to 0.043 ns of it.

The project's checks in the same ``make signoff`` passed: flat timing in
every mode and corner, the IR sum, the scan and reset simulations of both
levels, the top's views, the floorplan checks and the strict antenna check of
both GDS files. ``make signoff`` ended::

    flat_timing: func slow: SUMMARY setup WNS 0.437 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.032 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    flat_timing: func fast: SUMMARY setup WNS 1.672 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.012 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    ir_sum: PASS VDD: 0.052 + 0.921 = 0.973 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.065 + 0.256 = 0.321 % (at most 3.0 %)
    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)
    signoff: both sign-off runs and the project's checks passed

It took 2 hours 57 minutes: 38 for the build, 9 for the partition's sign-off
run and 91 for the top's, nearly all of them in its DRC check, which ran
beside the other checks. ``runs/signoff.csv`` is committed from this build,
and so are the pictures ``doc/layout_top.png`` and ``doc/layout_leg.png``,
drawn from its routed databases by ``make top-image-final`` and ``make
BLOCK=mythen_leg image-final``.

The top's route stage used all five antenna rounds, the fifth on the
checker's own violations, and ended with none. Had one remained, the stage
would now have stopped the build, so commit a1bd9fa allows eight rounds.

Build R
-------

Build R is the first with the final port budgets. The partition took 14
minutes, as before, but the top took 2 hours 15 minutes, 2 hours 10 of them in
its route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Global route: setup / fast hold / overflow cells
     - +0.116 / +0.050 ns / 59
     - +0.515 / +0.151 ns / 1
   * - Final stage: setup / fast hold (extracted)
     - +0.292 / +0.030 ns
     - +0.690 / +0.084 ns
   * - Antenna rounds in the route stage
     - 5
     - 6, the fifth on the checker's violations
   * - Sign-off setup, slow corner
     - +0.278 ns
     - +0.703 ns
   * - Sign-off hold, fast corner
     - +0.030 ns (func and shift)
     - +0.070 ns (shift; +0.084 ns func)
   * - Clock slew, worst
     - 72 ps
     - 67 ps
   * - Power, typical corner, workload
     - 21.08 mW
     - 97.88 mW
   * - Static IR drop on VDD
     - 0.052%
     - 0.764%
   * - Cell area
     - 317,066 um2
     - 301,020 um2
   * - DRC run time
     - 528 s
     - 4,756 s
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

The partition's sign-off run took 9 minutes and the top's 79. Flat timing,
run beside the top's sign-off run into a folder of its own (``make
flat-timing FLAT_OUT=build/lead/flat FLAT_JOBS=3``), passed in every mode and
corner::

    flat_timing: func slow: SUMMARY setup WNS 0.479 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.096 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    flat_timing: func fast: SUMMARY setup WNS 1.676 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.036 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    flat_timing: FLAT TIMING PASS

The strict antenna check passed both levels' GDS in separate runs on copies
of the layouts. In the ``make signoff`` the IR sum passed::

    ir_sum: PASS VDD: 0.052 + 0.764 = 0.817 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.059 + 0.246 = 0.305 % (at most 3.0 %)

The partition's worst setup path now ends on ``scan_out[0]``, the bus that
the rebudget left with the least room, at +0.278 ns against its 5.68 ns
budget. On build E2's layout the same budget had read +0.165 ns, and the
flow repaired the port paths to it. Its hold of +0.030 ns is again on the
SRAM data inputs.

The top's first detailed route held 86 to 88 violations, nearly all Metal2
shorts and spacing, from iteration 7 to iteration 11 of its 16, and reached
none at iteration 12. Each antenna round then rerouted for 8 to 25 minutes,
against 3 to 5 in build F. The sixth round found no checker violation and
no gate near the limit, so the cap of five rounds would have passed as well.
Where the stubborn violations lay was not recorded, since the router writes
its report only at the end of the stage, and the cause was not found.

The scan and reset simulations of both levels and the top's views then passed
in the ``make signoff``, but the floorplan check of the routed top failed, and
``make signoff`` with it, after 4 hours 26 minutes::

    FAIL  chain_2: first stages not followed by their second stage ['u_reg_core.u_request_sync.stage1$_DFF_P_']; 286 flip-flops, then latch u_leg0[2] latch u_leg1[2] latch u_leg2[2] latch u_leg3[2], ends at scan_out[2]
    FLOORPLAN FAIL mythen_ec: 1 failed ['chain_2']
    signoff: a check failed, see above

The first reading of this miss, that the stitching had put the request
synchronizer's second stage elsewhere on the chain, was wrong. The scan step's
own log shows the pair adjacent::

    scan: chain 2 holds u_reg_core.u_request_sync.stage1$_DFF_P_ at 26 and its second stage at 27

Reading the routed database (``6_final.odb``) shows the cause: hold repair
put two delay cells on the first stage's output, one in front of the second
stage's D pin and one in front of its SCD pin::

    u_reg_core.u_request_sync.stage1$_DFF_P_ u_reg_core.u_request_sync.stage1
        hold9236 sg13g2_dlygate4sd3_1 A
        hold9230 sg13g2_dlygate4sd3_1 A
        u_reg_core.u_request_sync.stage1$_DFF_P_ sg13g2_sdfrbpq_1 Q

The floorplan check looked for the second stage only on the first stage's own
output net, so it found none. The check now follows buffers and delay cells
on that path, as it already did along the chain, and passes this top with all
nine chains; the damaged-chain case gained a first stage in mid-chain whose
next flip-flop is not the one it feeds, which the check fails on both levels.
The run that clears the miss is recorded in ``signoff6.rst``. The strict antenna check, which
``make signoff`` runs after the floorplan check, did not run in it, and passed
both GDS files in the separate runs above. ``runs/signoff.csv`` and the
layout pictures are committed from this build.
