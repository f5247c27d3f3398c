Mutant proofs
=============

Runs: ``python3 formal/mutants/run_proofs.py`` on the frozen RTL at 12 lanes,
with Yosys 0.69 (``read_slang``), SymbiYosys, ABC ``pdr`` and ``scorr``, and
yices through ``yosys-smtbmc``, at most three solver processes at a time and
30 minutes for each run. Build outputs are in ``build/formal``.

Each check runs on its own task, named in the driver's table. The driver
prints one line for each check and exits with 1 unless every survivor and
the assumption are proved and the control is refuted. Single checks run with
their names (``run_proofs.py sign_tag``), and ``--task`` and ``--timeout``
override the task and the limit.

The five survivors of runs/mutants.rst were each written as a copy of the
affected RTL file in ``formal/mutants/`` with the one change that the
survivor's note describes. Each copy was set against the original in a
miter at the smallest level where its written argument holds. One survivor
was proved, one was refuted, and the three in the partition stayed
undecided. The negative control was refuted.

Method
------

The driver reads the original and the mutant with ``read_slang``, flattens
each, renames them (for example ``leg_gold`` and ``leg_gate``) and exposes
every register that both copies share by name as a port
(``expose -shared -dff``). The harness ties those registers, and the output
registers, equal at the initial step, so both copies start from the same
power-up state, and then drives both from the same inputs. Every harness
starts with a core reset of minimum length and compares only what the next
level takes from the ports.

In the partition miters the SRAM macros are cut out (``expose -evert``) and
replaced by a pair model with no array. Each read returns a free word, and
the two copies get the same word when both read one address on one edge.
That is sound only while both copies change the array alike, so every edge
also asserts equal write masks, equal masked write data and equal
addresses, with a write of all-zero mask counted as no write.

``mythen_leg.sv``, ``gen_sram[0].enable`` stuck at 1, was written as the
enable net stuck at 1 at the SRAM wrapper, reset included. The tool's draw
may have stuck the register input instead, which this check does not cover.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Engine
     - Result
   * - ``ec_sign_store.sv``, tag bit 1 of entry 15 inverted at Q
     - ``ec_pass_control`` and two sign stores
     - k-induction, depth 8, with helper invariants
     - proved (unbounded), 1 s
   * - Assumption of the sign store miter, results follow passes
     - ``ec_pass_control`` and ``mythen_leg``
     - ABC ``pdr``
     - proved (unbounded), 4 s
   * - ``mythen_leg.sv``, SRAM 1 selected by every coefficient access
     - ``mythen_leg``
     - ``pdr``, ``scorr`` then ``pdr``, k-induction
     - undecided, see below
   * - ``mythen_leg.sv``, ``gen_sram[0].enable`` stuck at 1
     - ``mythen_leg``
     - ``pdr``, ``scorr`` then ``pdr``
     - undecided, see below
   * - ``leg_sequencer.sv``, ``pass_step`` loaded on every edge but the start
     - ``mythen_leg``
     - ``scorr`` then ``pdr``
     - undecided, frame 16 after 25 minutes
   * - ``ec_reg_bridge.sv``, clear of ``ack_low`` stuck at 0
     - ``ec_reg_bridge`` twice and one ``ec_reg_core``
     - ABC ``pdr``, BMC
     - refuted, counterexamples of 41 and 65 global steps in two ``pdr`` runs
   * - Control: ``leg_sequencer.sv``, estimate done after the first group
     - ``mythen_leg``
     - BMC with yices, depth 40
     - refuted, step 21

The last run of the whole table, ``python3 formal/mutants/run_proofs.py
--timeout 600``, took 695 seconds and exited with 1. Its ten-minute limit
stopped the three partition checks, which had run longer on their own
before (see below). With the default limit of 30 minutes the same command
takes about 32 minutes. It printed::

    sign_tag       kind   proved       ec_sign_store.sv, tag bit 1 of entry 15 inverted at Q
    leg_select     scorr  undecided    mythen_leg.sv, SRAM 1 selected by every coefficient access
    leg_enable     scorr  undecided    mythen_leg.sv, gen_sram[0].enable stuck at 1
    reg_ack_low    pdr    refuted      ec_reg_bridge.sv, clear of ack_low stuck at 0
    seq_step       scorr  undecided    leg_sequencer.sv, pass_step loaded on every edge but the start
    result_order   pdr    proved       assumption of sign_tag: every result answers a pass of the same reset period
    control_done   bmc    refuted      leg_sequencer.sv, estimate done after the first group (control)

The tools' own summary lines::

    sign_tag:     engine_0 (smtbmc yices) returned pass for basecase
    sign_tag:     engine_0 (smtbmc yices) returned pass for induction
    sign_tag:     successful proof by k-induction.
    result_order: engine_0 (abc pdr) returned PASS
    reg_ack_low:  engine_0 (abc pdr) returned FAIL
    reg_ack_low:    failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_331_363 at reg_port_miter.sv:331.5-331.42 step 65
    control_done: engine_0 (smtbmc yices) returned FAIL
    control_done:   failed assertion leg_miter._witness_.check_assert_leg_miter_sv_393_1364 at leg_miter.sv:393.7-393.50 step 21

The sign store mutant
---------------------

ABC ``pdr`` without help reached frame 303 in 10 minutes and did not close.
k-induction closed at depth 8 once the harness asserted the invariants that
the written argument uses: every shared register equal except the tag, the
tags equal but for bit 46, ``pass_index`` equal to ``result_index`` plus the
passes in flight, counts of starts and results since the reset, and, once
16 passes have started, the two copies' bit 46 differing exactly where
``seq_slot`` is 1. The note's argument therefore holds.

The miter drives both sign stores from the real ``ec_pass_control``, so
``seq_slot``, ``start`` and the two indices are the RTL's. Its inputs
(strobe, phase, sample, the leg signs) are free. It assumes that a result
comes only while a pass of the same reset period is in flight, and that no
more than 30 are in flight. The ``result_order`` check proves both on
``ec_pass_control`` with ``mythen_leg`` behind it, with the partition's reset
allowed to lead or trail the top's by one edge and the raw reset at least 8
cycles long. A reachability check of the compare on entry 15 was not made.
It needs 32 passes, over 500 cycles, and BMC to 70 steps did not reach it.

The register port mutant
------------------------

The miter runs on two free clocks with at least two ``core_clk`` edges in
every ``reg_clk`` cycle, both resets asynchronous with their minimum
lengths, and the request, fields and ``test_mode`` driven as the
specification allows. The request rises only with ``reg_ack`` low and stays
up with its fields until ``reg_ack`` rises, unless a reset comes in between.
A change that falls just before a clock edge may be sampled on that edge or
the next, on the acknowledge into both register sides alike and on the
request into the core. One core side serves both copies, which is sound
because the miter also asserts the copies' request outputs equal. The same
harness with the original bridge in both places passed BMC to 60 steps, so
the harness itself does not make the copies diverge.

The counterexample runs in functional mode (``test_mode`` at 0). Both
resets are released, and request A (tag 1) rises and is dropped one
``reg_clk`` cycle later, since a reset came during its life. The core leaves
reset as A falls. Its request synchronizer, which has no reset, still holds
A's high, so the core takes A, acknowledges it with tag 1 and is reset again
by a second ``core_rst_n``. Request B (tag 0) rises and is dropped under that
reset. Request C has tag 1 again, and the stale acknowledge reaches the
register side while C is up. The original cleared ``ack_low`` when C rose
and refuses the acknowledge, since it has not yet seen it low. The mutant
kept ``ack_low`` from before C and raises ``reg_ack`` for C, which the core
never executed and which arrives while the core is in reset. The written
argument fails where it says that the core never misses a fall. The core
can miss one that overlaps its own reset release. The survivor therefore
needs a test rather than a proof. Such a test drops a request under a core
reset just before its release and raises the request after next while the
core is in reset again.
Runs from a power-up state, in test mode, and from a start where both
resets had run their full length all showed the same (BMC steps 20 to 44).

The miter's clocks are looser than the specification's. In the traces a
register cycle lasts 1.5 to 2 core cycles, and with the specified 20 ns
against 7.27 ns the core drops A's acknowledge before C can rise, so this
sequence cannot occur. A second sequence, found with a copy of the miter
limited to 2 to 3 core edges per register cycle (not kept), led to the bench
run ``stale_ack``, which shows the mutant at the specified clocks and also
showed a fault of the original bridge (runs/stale_ack.rst). The harness was
not rerun on the fixed bridge.

The partition mutants
---------------------

Each partition miter compares ``echo_valid``, ``echo_est`` with it,
``coef_ack``, ``coef_rdata`` with the acknowledge of a read, and the SRAM
writes. Its inputs follow the partition port table. ``seq_slot`` is the
top's parity register, which toggles on every edge and is held at 0 while
the top's synchronized reset is low. That reset may lead or trail the
partition's by one edge. Starts sampled with ``seq_slot`` at 0 come at
least 16 edges apart within one partition reset period, starts sampled with
``seq_slot`` at 1 are free, a coefficient request waits for the acknowledge
of the one before, and ``seq_start`` and ``coef_req`` are low after a top
reset edge. Windows, phase, sign, step and access fields are free. The
``pass_step`` miter also assumes that ``upd_step`` changes only with a start
sampled with ``seq_slot`` at 0 or to 0 after a top reset, as
``ec_leg_control`` drives it.

None of these closed. ABC ``pdr`` ran 30 minutes on the select and the
enable mutants and reached frames 18 and 22. ``scorr`` followed by ``pdr``
reached frame 15 (select) and 16 (``pass_step``) in 25 minutes, and frame 10
(enable) before it was stopped at 10 minutes to free a process. BMC with
yices did not reach depth 40 on the select mutant in 30 minutes. With the
helper invariants of ``HELPERS`` in ``leg_miter.sv`` (a lane register is
equal wherever the sequencer's stage bit says it carries a pass read or a
coefficient read), k-induction on the select mutant passed its base case to
depth 10 and then spent 20 minutes on the induction step at depth 3 without
an answer. A frame count or a base case is a bounded result and is not a
proof. The helpers were not tried on the enable and ``pass_step`` mutants.
``scorr`` with ``pdr`` did not find the control's counterexample either in 8
minutes before it was stopped, so the driver refutes the control with BMC,
which finds it at step 21 in 90 seconds.

Not checked
-----------

- The three partition survivors remain written arguments.
- The SRAM pair model and the metastability model are the only models of
  the macro and the synchronizers used here. No check compares them with
  the kit's behavioural model.
- The register port miter assumes a slower or equal ``reg_clk`` with at
  least two core edges per cycle. It sets no upper bound on that count.
- ``make ci`` and ``signoff`` were not run, and no RTL, test or flow file
  was changed.
