Register bridge mend, top ECO in the hand-off and the single rebudget
====================================================================

Two runs of ``make signoff`` on seven threads, each in a fresh clone with an
empty build folder, side by side with formal runs on the same machine (15
cores). The machine was new, so neither build reused anything.

* Build Z: commit 40146c4. It holds the two register-bridge mends (the held
  fields load only as a request rises, and an acknowledge is taken only
  while ``reg_req`` is high, runs/reg_bridge_faults.rst), and the top's final
  stage is written from its ECO stage, whose hold repair now also covers the
  removal check of ``core_rst_n`` that shift mode times (``eco(hold_from_ports)``
  in ``flow/mythen_ec/setup.tcl``). The partition kept the budgets of the
  two earlier moves. It started at 08:45.
* Build Z2: commit 80353cf, the same design with the partition budgets of
  the single rebudget from build Z's flat timing (runs/rebudget.rst). It
  started at 10:11.

Build Z served as the flat timing run of the rebudget. Build Z2 is the
layout of the repository.

Result
------

Build Z passed both sign-off runs::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

and its ``make signoff`` ended with::

    signoff: both sign-off runs and the project's checks passed

Build Z2 passed both sign-off runs with the same two lines. Its top's run
took 2 hours 31 minutes, most of it in the DRC rule set ``extra4.drc`` on one
thread (``PASS  drc  3 of 3 items passed, 9031 s``). Its project checks were
run by hand on the same build folder while that DRC ran, and all passed::

    flat_timing: FLAT TIMING PASS
    SCAN PASS                      (partition and top)
    RESET-X PASS                   (partition and top)
    antenna_strict: PASS mythen_leg: no antenna markers (limit 200, no diode counted below the layer that joins it)
    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)
    check_floorplan.py: 26, 24 and 28 items passed, none failed (partition placed and routed, top routed)
    ir_sum: PASS VDD: 0.058 + 1.087 = 1.145 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.071 + 0.241 = 0.313 % (at most 3.0 %)

``make signoff`` then ran the same checks again, with the top's views, and
ended at 14:57 with::

    signoff: both sign-off runs and the project's checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Build Y (ec9f6cd)
     - Build Z (40146c4)
     - Build Z2 (80353cf)
   * - Partition setup, slow, extracted
     - +0.283 ns
     - +0.280 ns
     - +0.251 ns
   * - Partition hold, fast, func / shift
     - +0.048 / +0.032 ns
     - +0.053 / +0.036 ns
     - +0.055 / +0.038 ns
   * - Partition cell area
     - 317,411 um2
     - 317,522 um2
     - 317,629 um2
   * - Partition power, typical, workload
     - 20.82 mW
     - 20.82 mW
     - 20.89 mW
   * - Partition global-route overflow
     - 52
     - 58
     - 41
   * - Top cells, synthesized
     - 12,440
     - 12,397
     - 12,397
   * - Top setup, slow, extracted
     - +0.184 ns
     - +0.526 ns
     - +0.397 ns
   * - Top hold, fast, func / shift
     - +0.106 / +0.003 ns
     - +0.084 / +0.068 ns
     - +0.120 / +0.072 ns
   * - Top cell area
     - 303,030 um2
     - 303,114 um2
     - 301,114 um2
   * - Top power, typical, workload
     - 96.77 mW
     - 96.77 mW
     - 96.90 mW
   * - Top route stage
     - 20 min
     - 39 min
     - 27 min
   * - Flat timing, setup (func, slow) / hold
     - +0.095 / +0.042 ns
     - +0.471 / +0.063 ns
     - +0.251 / +0.059 ns
   * - Top IR drop, VDD
     - 1.154%
     - 1.107%
     - 1.087%
   * - Mutants at the top, all / control
     - 28 / 17 of 30 / 20
     - 28 / 18 of 30 / 20
     - 28 / 18 of 30 / 20

The figures come from each sign-off run's ``report.json`` and, for flat
timing and IR drop, from the project's checks. Build Z's top timing was also
read by ``signoff run signoff/mythen_ec.toml --only timing`` in a folder of
its own, beside the full sign-off run, to feed the rebudget, and gave the
same figures.

Top hold on ``core_rst_n``
--------------------------

The ECO stage now lifts the functional hold exception on ``core_rst_n`` in
its own timer, so that its repair covers the path that shift mode times into
the first stage of the top's reset synchronizer. In both builds that path
already had more than the 0.05 ns margin, so the ECO added no cell
(``5_2_eco: 0 cells added, 0 resized``). The shift-mode hold of the path at
the fast corner, from the sign-off runs' ``sta.tsv``::

    build Z   0.097556  u_reset_sync.stage1$_DFF_P_/D  <- core_rst_n
    build Z2  0.072249  u_reset_sync.stage1$_DFF_P_/D  <- core_rst_n

Build Y had +0.0028 ns on the same path. Its margin now comes from the
placement as before, but a layout that left less than 0.05 ns would be
repaired.

Budgets on build Z2
-------------------

``make rebudget REBUDGET_OUT=build/rebudget_z2 FLAT_JOBS=3`` on build Z2's
sign-off runs shows each port's top share against the budgets that the
layout was built to. Every share lies inside its budget, and the tightest
are::

    rebudget: scan_out: -max 5.71 -> 5.73 ns (top 5.476 in u_leg3, partition up to 5.984), -min 0.00 -> 0.00 ns
    rebudget: scan_in: -max 5.06 -> 4.97 ns (top 4.420 in u_leg2, partition up to 5.530), -min 0.00 -> 0.00 ns
    rebudget: echo_est: -max 3.98 -> 3.96 ns (top 1.555 in u_leg2, partition up to 6.361), -min -0.01 -> -0.01 ns
    rebudget: core_rst_n: -max 28.26 -> 28.24 ns (top 17.350 in u_leg3, partition up to 39.130), -min 0.00 -> 0.00 ns

The budgets were not moved.

Synchronizers
-------------

``scripts/mtbf/sync_slack.tcl`` reads each first stage's slow-corner setup
slack from a sign-off run's netlist, parasitics and constraints
(``SYNC_RUN=build/signoff/LEVEL``). On build Z2::

    sync_slack: u_reg_bridge.u_ack_sync            19.061 ns to u_reg_bridge.ack_sync$_DFF_P_/D
    sync_slack: u_reg_bridge.u_ack_tag_sync        19.024 ns to u_reg_bridge.ack_tag_sync$_DFF_P_/D
    sync_slack: u_reg_bridge.u_reset_sync          19.082 ns to u_reg_bridge.u_reset_sync.stage2$_DFF_PN0_/D
    sync_slack: u_reg_core.u_request_sync           6.363 ns to u_reg_core.request_sync$_DFF_P_/D
    sync_slack: u_reset_sync                        6.361 ns to g_leg[0].u_control.rst_n$_DFF_P_/D
    sync_slack: u_reset_sync                        6.360 ns to rst_n$_DFF_P_/D   (partition)

``scripts/mtbf/synchronizers.csv`` holds these slacks, and ``make mtbf``
passes on them. The lowest figure is the request synchronizer, 1.68e13 years
at the slow corner::

    u_reg_core.u_request_sync                  core_clk   6.363   25.000    1.68e+13      1.14e+36  PASS
    mtbf: PASS

Mutants
-------

Both sign-off runs of each build drew the same survivors as build Y, with
the ``ec_reg_bridge`` line numbers moved by the new comments. At the top,
28 of 30 and 18 of 20 control mutants were caught; the survivors are
``u_signs.tag`` (3), the partition's SRAM select (24), the stuck clear of
``ack_low`` (98) and ``pass_step`` (101)::

    note: survivor 98 (control): rtl/ec_reg_bridge.sv:118: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low

Not checked
-----------

* The figures of build Z2's project checks above are from the runs by hand;
  the runs inside ``make signoff`` passed too, and their figures were not
  compared line by line.
* The partition of build Z differs from that of builds U, W and Y, whose
  flow up to global route was the same (overflow 58 against 52). Runs on
  this machine were not compared with runs on the previous one beyond that.
* The bench does not show fault F-4 of doc/design_review.rst, which the
  formal checks find in the bridge of both builds (runs/mutant_proofs.rst).
* ``make rebudget`` on build Z2 ran beside the sign-off runs; its top shares
  lie inside every budget of commit 80353cf, and it was not used to move
  them.
