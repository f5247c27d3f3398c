Second-sample acknowledge compare and the clean build at the bench fix
=======================================================================

Two runs of ``make signoff`` on seven threads, side by side with formal and
bench runs on the same machine.

* Build W: a fresh clone at commit 290c7e8 with an empty build folder. It
  holds the acknowledge tag synchronizer of fault F-3 (commit a6bca87) and
  the partition's shift-mode ``core_rst_n`` budget of 28.29 ns (commit
  0cd2c2c), which build U lacked. It ran from 20:23 to 23:28 (3 hours 5
  minutes).
* Build Y: a fresh clone at commit ec9f6cd, which compares the acknowledge
  tag only on the second sample of a high acknowledge (``ack_seen`` in
  ``ec_reg_bridge``, runs/mutant_proofs.rst). Its build folder started with
  build W's ``build/mythen_leg`` and ``build/flow_kit`` copied in, since the
  change touches only the top's RTL. Every partition stage's manifest
  matched and was reused. The top was built again from synthesis, and both
  sign-off runs and every project check ran in full. It ran from 21:53 to
  00:51 (2 hours 58 minutes).

The partition's routed database is the same file in builds U, W and Y
(``6_final.odb``, MD5 318e7d4a...), as is its GDS in U and W, so its figures
repeat build U's.

Result
------

Both builds passed as a whole::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both sign-off runs and the project's checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Build U (7f17ba7)
     - Build W (290c7e8)
     - Build Y (ec9f6cd)
   * - Partition setup, slow, extracted
     - +0.283 ns
     - +0.283 ns
     - +0.283 ns
   * - Partition power, typical, workload
     - 21.10 mW
     - 21.10 mW
     - 20.82 mW
   * - Partition hold, fast, func / shift
     - +0.048 / +0.032 ns
     - +0.048 / +0.032 ns
     - +0.048 / +0.032 ns
   * - Top cells, synthesized
     - 12,361
     - 12,396
     - 12,440
   * - Top setup, slow, extracted
     - +0.520 ns
     - +0.237 ns
     - +0.184 ns
   * - Top hold, fast, func / shift
     - +0.071 / +0.065 ns
     - +0.100 / +0.069 ns
     - +0.106 / +0.003 ns
   * - Top cell area
     - 301,154 um2
     - 301,884 um2
     - 303,030 um2
   * - Top power, typical, workload
     - 97.98 mW
     - 97.94 mW
     - 96.77 mW
   * - Top route stage
     - about 37 min
     - 36 min
     - 20 min
   * - Flat timing, setup (func, slow) / hold
     - +0.389 / +0.065 ns
     - +0.178 / +0.067 ns
     - +0.095 / +0.042 ns
   * - IR drop sum, VDD / VSS
     - 0.957% / 0.331%
     - 1.050% / 0.308%
     - 1.213% / 0.297%
   * - Mutants at the top, all / control
     - 28 / 18 of 30 / 20
     - 28 / 18 of 30 / 20
     - 28 / 17 of 30 / 20

The top's worst setup paths in builds W and Y run from the converter
inputs into the subtractors' input registers, no longer from the scan
lockup latches as in build U. Each carries two hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.68 ns each at the slow corner) that the hold
repair put in for the inputs' minimum delay of 0 ns (``setup.rpt`` of
build Y's sign-off run)::

    0.1835 cnv_rx1[4] -> g_leg[1].u_subtract.rx[4]
    0.2007 cnv_rx2[4] -> g_leg[2].u_subtract.rx[4]
    0.2208 cnv_rx3[4] -> g_leg[3].u_subtract.rx[4]

Flat timing reads the same path as its worst setup in build Y (+0.095 ns).
The partition's power moved although its database did not. Its workload
activity comes from a run of the top's bench, which changed with the top's
RTL: the workload window moved from 372,223 to 446,916 ns in build W to
411,340 to 486,040 ns in build Y. The cause within the window was not
traced.

``make rebudget`` on build Y kept every budget: ``echo_est`` keeps its
-min budget of -0.03 ns, and ``core_rst_n`` in shift mode needs 18.511 ns at
the top (``u_leg0``) of the partition's 28.29::

    rebudget: echo_est: -max 3.90 -> 4.10 ns (top 1.882 in u_leg1, partition up to 6.321), -min -0.03 -> -0.03 ns
    rebudget: core_rst_n: -max 28.29 -> 28.82 ns (top 18.511 in u_leg0, partition up to 39.136), -min 0.00 -> 0.00 ns

Top shift-mode hold on ``core_rst_n``
-------------------------------------

Build Y's top has +0.0028 ns of fast-corner hold in shift mode, from the
``core_rst_n`` port to the first stage of the top's reset synchronizer::

    0.0028 Startpoint: core_rst_n (input port clocked by core_clk) Endpoint: u_reset_sync.stage1$_DFF_P_
    0.0653 Startpoint: reg_rst_n (input port clocked by reg_clk) Endpoint: u_reg_bridge.u_reset_sync.stage1$_DFF_PN0_

In functional mode that port is bounded by ``set_max_delay`` and has no
hold check, because a synchronizer's input has no hold requirement. Shift
mode times it as a core input with a minimum input delay of 0 ns at the
tree's mean arrival. The flow's repairs read the functional constraints
only, so nothing repairs this path, and its slack follows where the
placement puts the first stage on the clock tree. In build Y the first
stage's clock arrives at 1.173 ns, 0.160 ns after the register that the
input delay is referenced to (1.013 ns), and the path holds one input
buffer (0.104 ns with the wires). In build W the same path did not appear among the report's worst
hold paths, whose worst was +0.069 ns. Flat timing read it at +0.042 ns in
build Y. The check passes, but with no margin.

Synchronizers
-------------

OpenSTA on build Y's routed top (``6_final.odb`` with its SPEF files)
reads the first stages' slow-corner setup slack, which is the time each has
to resolve::

    u_reg_core.u_request_sync.stage1   6.361 ns
    u_reset_sync.stage1                6.282 ns
    u_reg_bridge.u_ack_sync.stage1     19.076 ns of 20 ns (reg_clk)
    u_reg_bridge.u_reset_sync.stage1   19.081 ns
    u_reg_bridge.u_ack_tag_sync.stage1 19.068 ns, hold to the second stage +0.170 ns

The partition's synchronizer is build U's (6.364 ns).
``scripts/mtbf/synchronizers.csv`` now holds build Y's slacks, and
``make mtbf`` passes on them. The lowest figure is now the top's reset synchronizer, 1.14e13 years at the slow corner::

    u_reg_core.u_request_sync                  core_clk   6.361   25.000    1.65e+13      1.10e+36  PASS
    u_reset_sync                               core_clk   6.282   17.188    1.14e+13      3.98e+35  PASS
    u_reg_bridge.u_ack_tag_sync                reg_clk   19.068   25.000    6.03e+65     5.21e+133  PASS
    mtbf: PASS

Bench runs after build Y
------------------------

Commit 13afd1c extends the ``freeze`` run (runs/mutants.rst, survivor 103).
Build Y's folder was brought to that commit, and ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` ran at both levels with their
own ``--out`` folders, on build Y's netlists::

    PASS  bench        16 of 16 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 232 s
        note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
        note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
        note: survivor 98 (control): rtl/ec_reg_bridge.sv:113: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
        note: survivor 101 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

    PASS  bench        14 of 14 items passed, 224 s
    PASS  gatesim      22 of 22 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 305 s
        note: survivor 14 (all): rtl/mythen_leg.sv:168: gen_sram[0].enable stuck at 1

The top caught 28 of 30 mutants of all modules and 18 of 20 control
mutants, the partition 29 of 30 and 20 of 20, with 100% of lines and
branches at both levels. Each remaining survivor is proved equal to the
original in runs/mutant_proofs.rst.

Not checked
-----------

* Build Y reused build W's partition stages by their manifests, so it is
  not a build from an empty folder. Build W is, one commit earlier.
* The bench changes of commit 13afd1c came after both builds, so their
  sign-off runs ran the earlier bench. The later ``--only`` runs above
  cover the bench's checks only.
* The top's shift-mode hold on ``core_rst_n`` was not repaired.
