Register bridge after resets, build Z3
======================================

Build Z3 is the layout of commit 614bdf4, whose register bridge loads the
held request fields only out of reset and where ``request_last`` is low
(runs/reg_bridge_faults.rst). Only the top changed, since the bridge lies
in ``mythen_ec``. The machine was new, so nothing was reused.

* ``make signoff-build`` in a fresh clone with an empty build folder, on
  seven threads, from 15:23 to 16:23: the partition took 23 minutes to its
  views, the top 37 minutes to GDS, 27 of them in its route stage.
* The partition's ``signoff run --record`` on that build at 15:50, while the
  top was being built. The top's at 16:32, after the clone had taken commit
  9418bd2, which changes the bench, the formal checks and the documents but
  no input of a flow stage. Both passed. The top's mutant check left the
  held address loading on every edge as a new survivor, which commit
  a948d70 answers with a better test in ``stale_ack``.
* ``make signoff`` at commit a948d70 in a second clone, whose build folder
  held copies of the two levels' folders of the first. Every stage found
  its inputs unchanged, so no stage ran, and the command ran both sign-off
  runs and the project's checks. This is the run of record.

Result
------

The first runs, on commit 614bdf4 for the partition and 9418bd2 for the
top, both passed::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` at a948d70 started at 17:10, ran the partition's sign-off
run to 17:25 and the top's to 19:34, both with the same two lines, and
ended at 20:22. The top's run spent 7749 s in the DRC rule set
``extra4.drc`` on one thread. The project's checks then printed::

    flat_timing: FLAT TIMING PASS
    ir_sum: PASS VDD: 0.058 + 0.933 = 0.991 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.071 + 0.257 = 0.328 % (at most 3.0 %)
    SCAN PASS                                  (partition and top)
    RESET-X PASS                               (partition and top)
    FLOORPLAN PASS mythen_leg: 0 failed []     (placed and routed)
    FLOORPLAN PASS mythen_ec: 0 failed []
    antenna_strict: PASS mythen_leg: no antenna markers (limit 200, no diode counted below the layer that joins it)
    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)

and the command ended with::

    signoff: both sign-off runs and the project's checks passed

The top's figures of the run of record are those of the first run, except
the control mutants (18 of 20 against 17 of 20) and the bench's processor
time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build Z2 (80353cf)
     - Build Z3 (a948d70)
   * - Partition setup, slow, extracted
     - +0.251 ns
     - +0.251 ns
   * - Partition hold, fast, func / shift
     - +0.055 / +0.038 ns
     - +0.055 / +0.038 ns
   * - Partition global-route overflow
     - 41
     - 41
   * - Top cells, synthesized
     - 12,397
     - 12,398
   * - Top setup, slow, extracted
     - +0.397 ns
     - +0.291 ns
   * - Top hold, fast, func / shift
     - +0.120 / +0.072 ns
     - +0.034 / +0.034 ns
   * - Top cell area
     - 301,114 um2
     - 300,639
   * - Top power, typical, workload
     - 96.90 mW
     - 96.95 mW
   * - Top route stage
     - 27 min
     - 27 min
   * - Flat timing, setup (func, slow) / hold
     - +0.251 / +0.059 ns
     - +0.156 / +0.034 ns
   * - Top IR drop, VDD
     - 1.087%
     - 0.933%
   * - Mutants at the top, all / control
     - 28 / 18 of 30 / 20
     - 28 / 18 of 30 / 20

The partition gave the same sign-off figures as in build Z2, and its
routed picture is the same file byte for byte.

Top timing
----------

The worst hold at the top is the first-to-second-stage path of the top's
core reset synchronizer, at the fast corner in both modes::

    slack  min  hold  0.033781  g_leg[0].u_control.rst_n$_DFF_P_/SCD  u_reset_sync.stage1$_DFF_P_/Q
    slack  min  hold  0.036191  g_leg[0].u_control.rst_n$_DFF_P_/D    u_reset_sync.stage1$_DFF_P_/Q

The path is the synchronizer's stage net, which is kept free of repair
cells for its resolution time, and the ECO stage added nothing::

    protect_synchronizers: 5 nets kept free of repair cells: ... u_reset_sync.stage1
         0 |       0 |       0 |            0 |    +0.0% |   0.034 |   0.000 | g_leg[0].u_control.rst_n$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst setup path at the top and in flat timing is the converter input
``cnv_tx[1]``, whose path carries two hold delay cells that hold repair
inserted against the input's minimum delay. Flat timing gives it +0.156 ns
and the top's own run +0.291 ns. The difference was not examined.

Budgets and synchronizers
-------------------------

``make rebudget REBUDGET_OUT=build/rebudget_z3 FLAT_JOBS=3`` on the first
sign-off runs shows the top's share of every partition bus below its
budget. The tightest are ``scan_out`` (5.619 ns against 5.71 ns in
functional mode) and ``scan_in`` (4.399 ns against 5.06 ns). The
``echo_est`` -min budget of -0.01 ns is met with +0.025 ns. The budgets were
not moved.

``scripts/mtbf/sync_slack.tcl`` on the same runs gives the slacks that
``scripts/mtbf/synchronizers.csv`` now holds. The register reset
synchronizer now counts one release per seven ``reg_clk`` cycles (four
asserted and three released), the shortest that the interface allows.
``make mtbf`` passes, lowest the request synchronizer at 1.60e13 years::

    u_reg_core.u_request_sync                  core_clk   6.358   25.000    1.60e+13      1.05e+36  PASS
    u_reg_bridge.u_reset_sync                  reg_clk   19.085    7.143    7.24e+66     1.08e+135  PASS
    mtbf: PASS

Mutants
-------

The top's run at commit 9418bd2 left a new control survivor, the held
address loading on every edge, which the eight repeated-write sequences of
commit a948d70 catch (runs/mutants.rst). In the run of record the top
catches 28 of 30 and 18 of 20 control mutants, and its survivors are those
of build Z2: ``u_signs.tag`` (3), the partition's SRAM select (24), the stuck
clear of ``ack_low`` (99) and ``pass_step`` (102)::

    note: survivor 99 (control): rtl/ec_reg_bridge.sv:127: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
    note: survivor 102 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

Not checked
-----------

* The second clone's layout is a copy of the first's, so build Z3 was laid
  out once. That the copy is the same layout rests on the flow's input
  lists, which matched at every stage, and on the sign-off figures.
* The rebudget and MTBF figures above come from the first sign-off runs,
  whose timing figures the run of record repeated. Flat timing gave the
  same summary in both.
* The top's shift-mode hold at the fast corner is the same synchronizer
  path as in functional mode (+0.034 ns). No repair was tried for it.
* No ECO or metal change was made for the earlier layout, so none is kept
  for it.
