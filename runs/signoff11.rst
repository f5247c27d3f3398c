Register bridge with one reset sample, build Z4
===============================================

Build Z4 is the layout of the register bridge of commit 71d1956, where only
the first stage of ``u_reset_seen_sync`` samples the asserted register reset
(runs/reg_bridge_faults.rst). Only the top changed, since the bridge lies in
``mythen_ec``.

* ``make signoff-build`` at commit 71d1956 in a fresh clone whose build
  folder held copies of build Z3's folders, on seven threads, from 21:10.
  Every partition stage and view found its inputs unchanged. The top ran
  from synthesis, and its route stage took 25 minutes (21:20 to 21:45). The
  top's ECO stage then added and resized no cell and rerouted no net, but
  routing and extracting the database again gave +321 ps of setup slack
  against +322 ps on ``5_route``, and the stage stopped on its own
  comparison::

      5_2_eco: 0 cells added, 0 resized
      5_2_eco: 0 nets to reroute
      5_2_eco: slow setup WNS +321 ps, was +322 ps
      Error: eco.tcl, 175 5_2_eco: slow setup slack is worse than on 5_route

* Commit 26c2bf1 lets the ECO stage copy the routed database and its
  parasitics where the repair changes nothing. ``make signoff-build`` in the
  same clone ran the partition's ECO stage again, since its script changed.
  It made the same one cell and two nets as before, and its database was the
  same file byte for byte (md5 e5b449fe), so no later partition stage ran.
  The top's ECO stage copied ``5_route.odb``, and its final and GDS stages
  ran, to 22:06.
* ``make signoff`` at commit 26c2bf1 in a second clone, whose build folder
  held copies of the first's, from 22:11. The top's ECO stage ran once more,
  because ``file copy`` had kept the routed database's time (commit 3e0d8a8
  dates the copy), and copied the same database. No other stage ran. This is
  the run of record.

Result
------

Both sign-off runs passed::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run ended at 22:24 and the top's at 00:36. The top's run
spent 7900 s in its DRC check, most of it in the rule set ``extra4.drc`` on
one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build Z3 (a948d70)
     - Build Z4 (26c2bf1)
   * - Partition setup, slow, extracted
     - +0.251 ns
     - +0.251 ns
   * - Partition hold, fast, func / shift
     - +0.055 / +0.038 ns
     - +0.055 / +0.038 ns
   * - Top cells, synthesized
     - 12,398
     - 12,385
   * - Top setup, slow, extracted
     - +0.291 ns
     - +0.322 ns
   * - Top hold, fast, func / shift
     - +0.034 / +0.034 ns
     - +0.092 / +0.068 ns
   * - Top cell area
     - 300,639 um2
     - 301,383 um2
   * - Top power, typical, workload
     - 96.95 mW
     - 97.04 mW
   * - Top IR drop, VDD, the top's own run
     - 0.933%
     - 1.002%
   * - Top global-route overflow
     - 2
     - 2
   * - Top route stage
     - 27 min
     - 25 min
   * - Mutants at the top, all / control
     - 28 / 18 of 30 / 20
     - 28 / 18 of 30 / 20
   * - Synchronizers in the top
     - 5
     - 6

The partition gave the same sign-off figures as in build Z3.

Top timing
----------

The worst setup path at the top runs from ``u_leg3``'s estimate to the
cleaned sample register ``cnv_clean3[9]``. The worst hold in both modes is a
scan path inside the top's sequencer, and in shift mode the removal of the
register reset synchronizer from ``reg_rst_n`` is lower still::

    slack  max  setup    0.321568  cnv_clean3[9]$_DFFE_PP_/D                 g_leg[3].u_subtract.estimate[17]$_DFFE_PP_/Q
    slack  min  hold     0.092021  pass_index[3]$_SDFFE_PN0P_/SCD            pass_index[2]$_SDFFE_PN0P_/Q
    slack  min  removal  0.067502  u_reg_bridge.u_reset_sync.stage2$_DFF_PN0_/RESET_B  reg_rst_n

The path from the top's core reset synchronizer to ``g_leg[0].u_control``,
the worst hold of build Z3 at +0.034 ns, now has +0.175 ns.

Budgets and synchronizers
-------------------------

``make rebudget REBUDGET_OUT=build/rebudget_z4 FLAT_JOBS=3`` on the two
sign-off runs shows the top's share of every partition bus below its budget
in both modes. The tightest are ``scan_out`` (5.438 ns against 5.71 ns in
functional mode) and ``scan_in`` (4.413 ns against 5.06 ns). The
``echo_est`` -min budget of -0.01 ns is met with a top share of +0.029 ns.
The budgets were not moved.

``scripts/mtbf/sync_slack.tcl`` on the same runs found six synchronizers in
the top and one in the partition, and ``scripts/mtbf/synchronizers.csv``
holds their slacks. The new ``u_reg_bridge.u_reset_seen_sync`` counts one
register reset assertion per seven ``reg_clk`` cycles. ``make mtbf``
passes, lowest the request synchronizer at 1.54e13 years::

    u_reg_core.u_request_sync                  core_clk   6.354   25.000    1.54e+13      9.74e+35  PASS
    u_reg_bridge.u_reset_seen_sync             reg_clk   19.091    7.143    2.62e+66     2.73e+134  PASS
    mtbf: PASS

Mutants
-------

The top's survivors are those of build Z3, renumbered 3, 24, 96 and 99
(runs/mutants.rst). The new logic of the bridge drew none.

Project checks
--------------

``make signoff`` then ran the project's checks, which printed::

    flat_timing: FLAT TIMING PASS              (setup +0.251 ns func slow, hold +0.060 ns fast)
    ir_sum: PASS VDD: 0.058 + 1.002 = 1.060 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.071 + 0.237 = 0.308 % (at most 3.0 %)
    SCAN PASS                                  (partition and top)
    RESET-X PASS                               (partition and top)
    reset_sweep PASS
    PASS  synchronizers: 6 first stages, target 6, 0 not joined to a second stage by a bare net []
    PASS  chain_8: 93 flip-flops, ends at scan_out[8]
    FLOORPLAN PASS mythen_leg: 0 failed []     (placed and routed)
    FLOORPLAN PASS mythen_ec: 0 failed []
    antenna_strict: PASS mythen_leg: no antenna markers (limit 200, no diode counted below the layer that joins it)
    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)

and the command ended at 01:27 with::

    signoff: both sign-off runs and the project's checks passed

Flat timing's worst setup (+0.251 ns) and hold (+0.060 ns) are the
partition's own paths, against +0.156 and +0.034 ns in build Z3.

Not checked
-----------

* The build began from copies of build Z3's folders, not from an empty one,
  so this build does not show that a clean checkout gives the same top.
* The partition's picture was not drawn again, since its database is that of
  build Z3.
