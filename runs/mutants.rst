Mutants
=======

Run: ``signoff run signoff/mythen_ec.toml --only mutants`` on the RTL at 12
lanes with the bench of the commit that adds the ``adapt`` run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Bench before the adapt run
     - Bench with it
   * - All modules
     - 26 of 30
     - 27 of 30
     - 28 of 30
   * - Control logic
     - 14 of 20
     - 15 of 20
     - 18 of 20

The ``adapt`` run catches the gear counter mutant (bit 8 stuck) and the sign
store's tag write condition. The added bound on the freeze acknowledge in the
``freeze`` run catches both mutants of the pass-in-flight counter.

Four survivors remain. No test was found that shows them at the ports under
stimulus that the specification allows. Each stays listed here as a weakness
of the bench rather than a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - ``ec_sign_store.sv``, tag bit inverted at Q
     - The inverted bit feeds its own hold path and toggles every cycle. Pass
       starts are an even number of edges apart, so the bit reads correctly
       whenever it is compared.
   * - ``mythen_leg.sv``, an extra enable on one SRAM
     - An extra write has an all-zero mask and an extra read is never
       captured.
   * - ``ec_reg_bridge.sv``, clear of ``ack_low`` stuck at 0
     - The core never acknowledges a request that it has seen fall, and
       consecutive requests carry different tags, so no stale acknowledge
       with a matching tag reaches the register side.
   * - ``leg_sequencer.sv``, pass step loaded on every cycle but the start
     - The update inputs change only together with ``seq_start``, so the
       mutant loads the same values one edge later, still before the updater
       uses them.

Coverage (``--only coverage``, same RTL and bench without the adapt run): 100%
of lines and 100% of branches.

At the partition level (``signoff run signoff/mythen_leg.toml --only
coverage,mutants``, same bench) both bars pass with coverage at 100% of lines
and branches. Two survivors are left there. One is the SRAM enable stuck at 1
above. The other loads the pass phase on every read instead of only at a start
(``leg_sequencer.sv``, ``read_issue & start`` stuck at 1). The top holds
``seq_phase`` from one start to the next, so the partition loads the same
value again, and no run can tell.

After the RTL freeze
--------------------

The mutants ran again after the last RTL change (commit d867194, the reset
synchronizer's test-mode bypass), in ``signoff run signoff/mythen_ec.toml
--only lock,design,bench,coverage,mutants`` and in both sign-off runs of the
second pass in runs/route1.rst. The top caught 28 of 30 in the draw of all
modules and 18 of 20 in the control draw, as before. Its survivors were the
sign store's tag bit inverted at Q, ``access_pair[PAIR_BITS-1:1] == s`` stuck
at 1 in the SRAM select of ``mythen_leg.sv``, the ``ack_low`` clear in
``ec_reg_bridge.sv`` stuck at 0, and ``read_issue & start`` inverted in
``leg_sequencer.sv``. The partition's own run left ``gen_sram[0].enable``
stuck at 1 and ``read_issue & start`` stuck at 1. They are of the kinds
listed above, and no new test was written for them in this pass.

Coverage in the same run: 100% of 431 lines and 99.5% of 203 branches. The
one branch not taken is the test-mode side of ``mythen_reset_sync.sv`` line
25, since the bench never sets ``test_mode``; the gate-level scan bench of
runs/scan_sim.rst does.
