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
undecided at first. They were proved later by k-induction with helper
invariants (see The partition mutants by k-induction). The negative control
was refuted.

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
     - k-induction, depth 4, with helper invariants
     - proved (unbounded), 851 s
   * - ``mythen_leg.sv``, ``gen_sram[0].enable`` stuck at 1
     - ``mythen_leg``
     - k-induction, depth 4, with helper invariants
     - proved (unbounded), 819 s
   * - ``leg_sequencer.sv``, ``pass_step`` loaded on every edge but the start
     - ``mythen_leg``
     - k-induction, depth 4, with helper invariants
     - proved (unbounded), 847 s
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
showed a fault of the original bridge (runs/stale_ack.rst). The run on the
fixed bridge follows below.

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

The partition mutants by k-induction
------------------------------------

The old helpers could not close because an induction trace may start on an
edge before the first reset has cleared the partition, where nothing ties
the two copies together. With a depth of 2 their induction step failed in
1 s on the select mutant. Its trace starts at edge 2, two edges before the
helpers apply, with different read registers in the two copies, and at
edge 4 the lane captures and ``total`` differ. The helpers in
``leg_miter.sv`` (``HELPERS``) were rewritten. Every one of them is
asserted, so the induction proves it along with the port compare. The
harness assumptions were not changed.

- The state of edge 0 is asserted again for the registers that may differ
  later (read registers, lane registers, ``pass_step``, outputs, and the
  SRAM 1 pin registers of the select mutant). Only the initial step has
  edge count 0, so with a depth of 4 an induction trace that ends at the
  first checked edge, edge 3, starts from two equal copies.
- The raw reset's delay line and the partition's reset synchronizer are
  followed through the first reset.
- Stage i of the sequencer holds a read only where ``seq_slot_q`` is 1 for
  even i and 0 for odd i. While a pass runs out of reset, the top's parity
  register is the inverse of ``seq_slot_q`` and the top's reset was high on
  the previous edge. A start on the read parity finds the bench's start
  counter at 1, and while reads remain the counter gives the group
  (``read_group`` is half the count) and the parity.
- The original writes an SRAM only with its enable set. The read registers
  of the SRAMs that the mutant leaves alone are equal on every edge. In the
  select mutant, SRAM 1 is enabled by the original's enable or by an issued
  access, and written by the original's write or an issued access write,
  while the masks of lanes 4 to 7 follow the access pair, so the extra
  write has an all-zero mask.
- The bench's ``reading`` flag matches the write flag of the access from
  the request to the acknowledge. The old helper checked it only at the end
  of the access and failed the induction with a write access that the flag
  took for a read.
- For ``pass_step``, ``upd_step_q`` equals the original's ``pass_step``
  while reads issue, both copies' ``pass_step`` agree where stage 1 holds a
  read, and the lane operands agree where stage 2 holds one.

Each check now has its own list of registers that may differ, and its own
defines and ``.sby`` file. ``leg_miter.sv`` declares ``default_nettype
none``, because the enable mutant has no ``gen_sram[0].enable`` register
(Yosys removes it as unused) and a helper that named it would otherwise
read a free net.

.. list-table::
   :header-rows: 1

   * - Check
     - File and task
     - Defines
     - Registers that may differ
   * - ``leg_select``
     - ``leg_select.sby``, ``kind``
     - ``SELECT_SRAM1``, ``DOUT_FREE=1``
     - Lane captures, products, write data, adder tree, enable and write of
       SRAM 1
   * - ``leg_enable``
     - ``leg_enable.sby``, ``kind``
     - ``DOUT_FREE=0``
     - Lane captures, products, write data, adder tree
   * - ``seq_step``
     - ``leg_step.sby``, ``kind``
     - ``STEP_WITH_START``
     - The same as ``leg_enable``, ``pass_step`` and the lane operands

Run: ``python3 formal/mutants/run_proofs.py --jobs 2 leg_select leg_enable
seq_step`` under ``nice``, two solver processes at a time, 28 minutes in
all. It exited with 0 and printed::

    leg_select           kind               proved      mythen_leg.sv, SRAM 1 selected by every coefficient access
    leg_enable           kind               proved      mythen_leg.sv, gen_sram[0].enable stuck at 1
    seq_step             kind               proved      leg_sequencer.sv, pass_step loaded on every edge but the start

The tools' own summary lines::

    leg_select: Elapsed clock time [H:MM:SS (secs)]: 0:14:10 (850)
    leg_select: engine_0 (smtbmc yices) returned pass for basecase
    leg_select: engine_0 (smtbmc yices) returned pass for induction
    leg_select: successful proof by k-induction.
    leg_enable: Elapsed clock time [H:MM:SS (secs)]: 0:13:38 (818)
    leg_enable: engine_0 (smtbmc yices) returned pass for basecase
    leg_enable: engine_0 (smtbmc yices) returned pass for induction
    leg_enable: successful proof by k-induction.
    seq_step:   Elapsed clock time [H:MM:SS (secs)]: 0:13:50 (830)
    seq_step:   engine_0 (smtbmc yices) returned pass for basecase
    seq_step:   engine_0 (smtbmc yices) returned pass for induction
    seq_step:   successful proof by k-induction.

Each base case took 4 to 5 s, and nearly all the time went into the
deepest induction step. A successful k-induction
covers every reachable state, so these are unbounded proofs of the port
compare under the harness assumptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``leg_select``
     - undecided: ``pdr`` frame 18 in 30 minutes, ``scorr`` then ``pdr``
       frame 15, k-induction with the old helpers no answer in 20 minutes
     - proved, 851 s
   * - ``leg_enable``
     - undecided: ``pdr`` frame 22 in 30 minutes
     - proved, 819 s
   * - ``seq_step``
     - undecided: ``scorr`` then ``pdr`` frame 16 in 25 minutes
     - proved, 847 s

Two trial runs before the final one: ``leg_select`` also closes at depth 3
(626 s), and ``seq_step`` with only ``pass_step`` and the operands allowed
to differ closed in 1258 s, most of it in the base case, which then has to
show the full datapath of both copies equal on every edge. The lane
registers were therefore left in its list. The control, rebuilt in a
scratch folder with the changed miter, is still refuted by BMC at step 21
in 64 s (the assertion is now on line 395).

The miter compares SRAM writes from edge 8 on, and the pair model takes
both arrays as equal from there. Scratch copies that compare writes from
edge 0 (not kept) passed BMC to 12 steps for ``leg_select`` and
``seq_step``. For ``leg_enable`` the copy failed at step 0. If ``write`` of
SRAM 0 powers up at 1 and ``enable`` at 0, the mutant writes a word of SRAM
0 on the first edge and the original does not. The first reset clears both
registers, and the coefficients have no defined value until a register
write sets them. The proofs therefore hold from
the end of the first reset, as the harness states, and that power-up write
is outside them.

The register port mutant after the tag synchronizer
---------------------------------------------------

Since ``ec_reg_bridge`` takes ``ack_tag`` through ``u_ack_tag_sync``
(runs/stale_ack.rst), the mutant that never clears ``ack_low`` when a
request rises survives the top's bench again. Its copy,
``ec_reg_bridge_ack_low.sv``, was made again from the current bridge with
that one change. The question was whether it can be seen at the ports at
the specified clocks, ``core_clk`` at 7.27 ns and ``reg_clk`` at 20 ns.

The harness now models each crossing as the constraints allow it. Every
path between the clocks is bounded by 7.27 ns with no minimum, and the
acknowledge and its tag take separate paths. A ``reg_clk`` edge can
therefore take each of the two from either side of the latest core edge,
and the first core edge after a change of the request can still take the
old request. A metastable first stage that settles late gives the same
choices. Defines select the clock and check options, each with its own
task in ``reg_port.sby``:

.. list-table::
   :header-rows: 1

   * - Define
     - Effect
   * - ``SPEC_CLOCKS``
     - Two or three ``core_clk`` rising edges in every ``reg_clk`` cycle
   * - ``SPEC_TIME``
     - Every edge placed in time, in units of 10 ps, with periods of
       7.27 ns and 20 ns within 50 ps and a free start phase
   * - ``SAME_SAMPLE``
     - The acknowledge and its tag always taken from the same side of a
       core edge, as in a simulation without delays
   * - ``ANSWER_CHECK``
     - On the bridge as it is, ``reg_ack`` may rise only for a request that
       the core has answered with its tag. Only requests with no reset in
       their life are checked, since the host holds those until ``reg_ack``.
   * - ``COVER``
     - Covers a ``reg_ack``, an acknowledge that the core raised for an
       already dropped request arriving with its own tag while the next
       request is up (the case of runs/stale_ack.rst), and a ``reg_ack``
       after that

Runs: ``python3 formal/mutants/run_proofs.py`` with the check names below,
three at a time, on the bridge of commit 290c7e8, which is the same as that
of commit a6bca87 (``u_ack_tag_sync``, with the tag compared on the first
sample of the acknowledge).

.. list-table::
   :header-rows: 1

   * - Check
     - Task
     - Result
   * - ``reg_ack_low``, mutant, loose clocks
     - ``pdr``
     - refuted, step 46, 5 s
   * - ``reg_ack_low_spec``, mutant, two or three core edges a cycle
     - ``pdr_spec``
     - refuted, step 43, 6 s
   * - ``reg_ack_low_time``, mutant, edges placed in time, functional mode
     - ``pdr_time``
     - refuted, step 63, 84 s
   * - ``reg_ack_low_aligned``, the same with ``SAME_SAMPLE``, both modes
     - ``pdr_aligned``
     - proved (unbounded), 210 s
   * - ``reg_answer``, bridge as it is, edges placed in time, functional mode
     - ``pdr_answer``
     - refuted, step 81, 135 s
   * - ``reg_answer_aligned``, the same with ``SAME_SAMPLE``, both modes
     - ``pdr_answer_aligned``
     - proved (unbounded), 508 s
   * - ``reg_port_same``, original against original
     - ``pdr_spec``
     - proved, 1 s
   * - ``reg_port_cover``, three covers, two or three core edges a cycle
     - ``cover_spec``
     - all reached, steps 28 to 33, 3 s
   * - ``reg_port_cover``, three covers, edges placed in time, functional
       mode, both resets at full length before either is released
     - ``cover_time``
     - all reached, steps 49 to 65, 157 s

The tools' own summary lines::

    reg_ack_low:         engine_0 (abc pdr) returned FAIL
    reg_ack_low:           failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_482_383 at reg_port_miter.sv:482.5-482.42 step 46
    reg_ack_low_spec:    engine_0 (abc pdr) returned FAIL
    reg_ack_low_spec:      failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_482_388 at reg_port_miter.sv:482.5-482.42 step 43
    reg_ack_low_time:    engine_0 (abc pdr) returned FAIL
    reg_ack_low_time:      failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_482_419 at reg_port_miter.sv:482.5-482.42 step 63
    reg_ack_low_aligned: engine_0 (abc pdr) returned PASS
    reg_answer:          engine_0 (abc pdr) returned FAIL
    reg_answer:            failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_473_416 at reg_port_miter.sv:473.7-473.29 step 81
    reg_answer_aligned:  engine_0 (abc pdr) returned PASS
    reg_port_same:       engine_0 (abc pdr) returned PASS
    reg_port_cover:      reached cover statement ... at reg_port_miter.sv:449.5-449.18 step 49
    reg_port_cover:      reached cover statement ... at reg_port_miter.sv:448.5-448.25 step 55
    reg_port_cover:      reached cover statement ... at reg_port_miter.sv:450.5-450.39 step 65

The counterexample of ``reg_ack_low_spec`` lets the acknowledge of a
request A reach the register side while C, two requests later and with A's
tag, is up. It needs a ``reg_clk`` cycle of only two core cycles, with
edges that coincide at both ends, which 20 ns against 7.27 ns does not
give. Counting edges is therefore looser than the clocks, and
``reg_ack_low_time`` decides. In its counterexample a request A is dropped
before its acknowledge, which a reset in its life allows, and the core
answers A after A has fallen on the register side. The ``reg_clk`` edge 1.7
ns after that core edge takes the acknowledge as high and the tag as its
value before A's answer, which is the tag of the next request B. The
original has cleared ``ack_low`` as B rose and waits to see the acknowledge
low. The mutant raises ``reg_ack`` for B, which the host has already
dropped under a core reset and the core has not executed. With
``SAME_SAMPLE`` the mutant is proved equal to the original at the specified
clocks, in functional and in test mode. The mutant can therefore be seen at
the ports only where the tag crosses later than the acknowledge, or where
its first stage settles a cycle late.

``reg_answer`` shows that the bridge as it is fails on the same crossing.
Its trace is the sequence of the ``stale_ack`` run. Request B is raised
in a core reset and dropped, and the core reset is released 15.6 ns before
B falls. The core still sees B high as it leaves reset and answers B 13.5
ns after B fell. Request C rises on the ``reg_clk`` edge 6.5 ns after that
answer. That edge takes B's acknowledge as high and the tag from before
B's answer, which here is the power-up value of ``ack_tag`` and equals C's
tag. The next edge sees the acknowledge low, so ``ack_low`` is set, and the
edge after it matches B's acknowledge to C. ``reg_ack`` rises for C, a
coefficient access that the core has not finished. With ``SAME_SAMPLE``
the property is proved. In the ``stale_ack`` run the tag before B's answer
is that of the previous sequence's C, which equals the new C's tag, so the
same happens there without a power-up value (scratch runs below).
Fault F-3 of doc/design_review.rst is therefore closed only where the two
synchronizers resolve on the same edge. The tag has to be settled on the
register side before an acknowledge can match it, for example by
comparing it only once the acknowledge has been seen high for a second
cycle. No RTL was changed here.

A scratch copy of the top (``build/formal/skew_sim``, outside the
repository) delayed the crossing nets by transport delays read from
plusargs and ran ``+test=stale_ack +seed=12`` at the specified clocks, once
with the bridge as it is and once with the mutant copy. Delays are in ns,
and P is a pass and F a failure of the run:

.. list-table::
   :header-rows: 1

   * - ``request``
     - ``ack_tag``
     - Bridge as it is
     - Mutant
   * - 0
     - 0
     - P
     - P
   * - 0
     - 1 to 5.5
     - P
     - F
   * - 0
     - 6 and 7
     - F
     - F
   * - 3
     - 1 to 3
     - P
     - F
   * - 3
     - 4 to 7
     - F
     - F
   * - 5 and 7
     - 1 to 7
     - F
     - F
   * - 0 and 5, with ``ack`` late by 1, 3 or 6
     - 0
     - P
     - P

Two of the failures::

    bridge as it is, request 5 ns, tag 3 ns:
    BENCH FAIL at 15203.170 ns (core edge 2091): stale acknowledge: reg_ack fell 1 cycles after it rose, with the read of 818 still requested (core reset released 3.63 ns before B fell, core phase 2.48 ns)
    mutant, request 0 ns, tag 3 ns:
    BENCH FAIL at 8383.170 ns (core edge 1153): stale acknowledge: reg_ack fell 2 cycles after it rose, with the read of 815 still requested (core reset released 23.63 ns before B fell, core phase 1.73 ns)

No bench run was added. The RTL bench has no crossing delays, so every run
samples the acknowledge and its tag alike, where ``reg_ack_low_aligned``
proves the mutant equal to the original. A run that delays a net would
have to reach inside ``dut``, which the sign-off bench rules do not allow,
and the bench already has the twelve runs that they allow.

Not checked in this part:

- Several traces, those of the covers among them, start with a request
  held high through the power-up reset. The bridge passes it on when
  ``reset_held`` powers up at 1, although it has not seen ``reg_req`` low.
  This was not followed further. The scratch runs show both failures after
  ordinary resets.
- The core takes the held fields and ``request_tag`` without a delay model,
  so a field or tag that changes within 7.27 ns before the core copies it
  is not covered. ``SAME_SAMPLE`` proofs rest on that.
- The scratch delays are fixed for a whole run. Routed delays of the
  crossing nets and the synchronizers' resolution were not taken from a
  layout.

The register port mutant after the second-sample compare
--------------------------------------------------------

Commit ec9f6cd changed the bridge after the runs above. A new register,
``ack_seen``, holds the previous sample of ``ack_sync``, and an acknowledge
matches a request only while both are high, so the tag is compared on the
second sample of a high acknowledge. ``ec_reg_bridge_ack_low.sv`` was made
again from that bridge with the one mutant change, the clear of ``ack_low``
on a new request (``request_next && !request``) stuck at 0.

The harness is the one above with three additions:

- The covers also take a late acknowledge to its first sample while the tag
  synchronizer still holds the next request's tag, which is the sample on
  which the bridge of 290c7e8 failed, and cover a ``reg_ack`` for a request
  with no reset in its life, the case that ``ANSWER_CHECK`` judges. With
  counted edges they also cover a late acknowledge taken high on two
  successive samples while a later request is up (``late_twice``).
- ``STALE_CHECK`` asserts with edges placed in time that ``late_twice``
  never happens (task ``pdr_stale``, check ``reg_stale_once``).
- The tasks ``pdr_time_modes`` and ``pdr_answer_modes`` repeat
  ``pdr_time`` and ``pdr_answer`` with ``test_mode`` free (checks
  ``reg_ack_low_modes`` and ``reg_answer_modes``).

Runs on the bridge of commit ec9f6cd: ``python3 formal/mutants/run_proofs.py``
with the eleven register port names, three at a time, then
``python3 formal/mutants/run_proofs.py --task cover_time reg_port_cover``.
Other solver jobs shared the machine, so the times are longer than above.
The driver exits with 1 because the two loose checks are refuted.

.. list-table::
   :header-rows: 1

   * - Check
     - Task
     - Bridge of 290c7e8
     - Bridge of ec9f6cd
   * - ``reg_ack_low``, mutant, loose clocks
     - ``pdr``
     - refuted, step 46, 5 s
     - refuted, step 41, 16 s
   * - ``reg_ack_low_spec``, mutant, two or three core edges a cycle
     - ``pdr_spec``
     - refuted, step 43, 6 s
     - refuted, step 45, 19 s
   * - ``reg_ack_low_time``, mutant, edges placed in time, functional mode
     - ``pdr_time``
     - refuted, step 63, 84 s
     - proved, 637 s
   * - ``reg_ack_low_modes``, the same in both modes
     - ``pdr_time_modes``
     - not run
     - proved, 1037 s
   * - ``reg_ack_low_aligned``, mutant, ``SAME_SAMPLE``, both modes
     - ``pdr_aligned``
     - proved, 210 s
     - proved, 453 s
   * - ``reg_answer``, bridge as it is, edges placed in time, functional mode
     - ``pdr_answer``
     - refuted, step 81, 135 s
     - proved, 183 s
   * - ``reg_answer_modes``, the same in both modes
     - ``pdr_answer_modes``
     - not run
     - proved, 583 s
   * - ``reg_answer_aligned``, ``SAME_SAMPLE``, both modes
     - ``pdr_answer_aligned``
     - proved, 508 s
     - proved, 395 s
   * - ``reg_stale_once``, late acknowledge on one sample at most
     - ``pdr_stale``
     - not run
     - proved, 67 s
   * - ``reg_port_same``, original against original
     - ``pdr_spec``
     - proved, 1 s
     - proved, 1 s
   * - ``reg_port_cover``, counted edges
     - ``cover_spec``
     - three covers reached, steps 28 to 33
     - six covers reached, steps 28 to 40, 13 s
   * - ``reg_port_cover``, edges placed in time, functional mode, clean start
     - ``cover_time``
     - three covers reached, steps 49 to 65
     - five covers reached, steps 49 to 71, 335 s

The tools' own summary lines::

    reg_ack_low:         engine_0 (abc pdr) returned FAIL
    reg_ack_low:           failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_515_388 at reg_port_miter.sv:515.5-515.42 step 41
    reg_ack_low_spec:    engine_0 (abc pdr) returned FAIL
    reg_ack_low_spec:      failed assertion reg_port_miter._witness_.check_assert_reg_port_miter_sv_515_393 at reg_port_miter.sv:515.5-515.42 step 45
    reg_ack_low_time:    engine_0 (abc pdr) returned PASS
    reg_ack_low_modes:   engine_0 (abc pdr) returned PASS
    reg_ack_low_aligned: engine_0 (abc pdr) returned PASS
    reg_answer:          engine_0 (abc pdr) returned PASS
    reg_answer_modes:    engine_0 (abc pdr) returned PASS
    reg_answer_aligned:  engine_0 (abc pdr) returned PASS
    reg_stale_once:      engine_0 (abc pdr) returned PASS
    reg_port_same:       engine_0 (abc pdr) returned PASS
    reg_port_cover (cover_spec): reached cover statement ... at reg_port_miter.sv:469.5-469.18 step 28
    reg_port_cover (cover_spec): reached cover statement ... at reg_port_miter.sv:470.5-470.28 step 28
    reg_port_cover (cover_spec): reached cover statement ... at reg_port_miter.sv:473.5-473.23 step 32
    reg_port_cover (cover_spec): reached cover statement ... at reg_port_miter.sv:467.5-467.25 step 36
    reg_port_cover (cover_spec): reached cover statement ... at reg_port_miter.sv:468.5-468.53 step 39
    reg_port_cover (cover_time): reached cover statement ... at reg_port_miter.sv:470.5-470.28 step 49
    reg_port_cover (cover_time): reached cover statement ... at reg_port_miter.sv:469.5-469.18 step 49
    reg_port_cover (cover_time): reached cover statement ... at reg_port_miter.sv:467.5-467.25 step 59
    reg_port_cover (cover_time): reached cover statement ... at reg_port_miter.sv:468.5-468.53 step 59
    reg_port_cover (cover_time): reached cover statement ... at reg_port_miter.sv:471.5-471.39 step 71

The sixth cover of ``cover_spec``, ``stale_seen && gold_reg_ack`` on line
471, is reached at step 40 by the log of SymbiYosys, which prints five
traces in its summary. Lines 467 to 471 cover, in order, ``reg_ack``,
``reg_ack`` with no reset in the request's life, ``stale``,
``stale_unsettled`` and ``reg_ack`` after a stale acknowledge, and line 473
covers ``late_twice``.

The bridge now passes ``reg_answer`` with the tag up to one core period
later than the acknowledge, in functional mode and in test mode, and the
mutant is proved equal to the original at the specified clocks in both
modes. ``reg_stale_once`` gives the reason. The core raises an acknowledge
only while it still sees the request high, and lowers it once it has seen
the request low. A late acknowledge, raised after the register side dropped
its request, is therefore short, and at 20 ns against 7.27 ns the register
side takes it high on at most one sample while a later request is up. The
bridge needs two samples, so a late acknowledge never reaches the tag
compare, whatever tag it shows, and ``ack_low`` is not needed to refuse it.
The mutant therefore cannot be seen at the ports in this model, and no
bench run could show it. None was added.

The timed trace of the last cover shows the case. Request A rises in the
last cycle of a core reset and is dropped one ``reg_clk`` cycle later, and
the core answers it 13.2 ns after its fall. B rises 6.8 ns later, and the register side takes A's acknowledge,
with A's tag, on one sample while B is up. The next sample is low. The core
answers B, and ``reg_ack`` rises after two high samples of B's
acknowledge.

The loose checks are still refuted, on a sequence that needs a short
register cycle. In both traces a request A is dropped under a core reset,
and the core answers A after A fell on the register side, with an
acknowledge that is high for one core cycle. The register cycle after the
answer is shorter than two core cycles (14.54 ns) and ends on a core edge,
so the acknowledge, taken up to one core period late, is high on two
successive samples. Request B, with the other tag, is raised
and dropped under the core reset in between, and C, with A's tag, rises on
the next edge. The original has cleared ``ack_low`` as C rose and refuses
A's acknowledge. The mutant raises ``reg_ack`` for C, which the core has not
executed. Both traces run in test mode and start with a request held through
the power-up reset. An earlier run of ``reg_ack_low`` on this bridge,
before the covers were extended, found the same sequence in functional mode
with a request raised after the resets (step 70).
With counted edges ``late_twice`` is reached (``cover_spec``, step 32),
and with edges placed in time it is proved unreachable, so the loose
results describe register clocks faster than the specified 20 ns.
``ack_low`` still matters at such clocks.

The scratch copy of the top (``build/formal/skew_sim``) was built again
with each bridge and its mutant copy and ran ``+test=stale_ack +seed=12`` at
the specified clocks for 62 delay settings, in steps of 0.5 ns for the tag.
The bridge of 290c7e8 fails 37 of them and its mutant 52. The bridge of
ec9f6cd and its mutant pass all of them. Delays are in ns, and P is a pass
and F a failure of the run:

.. list-table::
   :header-rows: 1

   * - ``request``
     - ``ack_tag``
     - 290c7e8
     - 290c7e8 mutant
     - ec9f6cd
     - ec9f6cd mutant
   * - 0, 3, 5 and 7
     - 0
     - P
     - P
     - P
     - P
   * - 0
     - 1 to 5.5
     - P
     - F
     - P
     - P
   * - 0
     - 6 to 7
     - F
     - F
     - P
     - P
   * - 3
     - 1 to 3
     - P
     - F
     - P
     - P
   * - 3
     - 3.5 to 7
     - F
     - F
     - P
     - P
   * - 5 and 7
     - 1 to 7
     - F
     - F
     - P
     - P
   * - 0 and 5, with ``ack`` late by 1, 3 or 6
     - 0
     - P
     - P
     - P
     - P

Not checked in this part:

- The model bounds every crossing path by one core period and lets a first
  stage settle at most one cycle late. ``reg_stale_once`` and the other
  proofs with edges placed in time rest on that bound.
- The power-up request and the core's fields without a delay model remain
  as listed for the runs above.
- ``make bench-lanes16`` and ``gatesim`` were not run on commit ec9f6cd.
  The sign-off run of the same commit is in runs/mutants.rst.
- The scratch delays are fixed for a whole run and are chosen values.

The whole table at commit eeeb4c9
---------------------------------

``python3 formal/mutants/run_proofs.py --jobs 4`` ran every check once on
the RTL of commit ec9f6cd, from 01:07 to 01:38 (31 minutes), and exited
with 1, because the two register port checks with clocks looser than the
specification's are refuted. Every other check gave its expected result::

    sign_tag             kind               proved      ec_sign_store.sv, tag bit 1 of entry 15 inverted at Q
    leg_select           kind               proved      mythen_leg.sv, SRAM 1 selected by every coefficient access
    leg_enable           kind               proved      mythen_leg.sv, gen_sram[0].enable stuck at 1
    reg_ack_low          pdr                refuted     ec_reg_bridge.sv, clear of ack_low stuck at 0
    reg_ack_low_spec     pdr_spec           refuted     ec_reg_bridge.sv, clear of ack_low stuck at 0, 2 or 3 core edges a reg_clk cycle
    reg_ack_low_time     pdr_time           proved      ec_reg_bridge.sv, clear of ack_low stuck at 0, edges 7.27 and 20 ns apart
    reg_ack_low_aligned  pdr_aligned        proved      the same, with the acknowledge and its tag taken from one core edge
    reg_answer           pdr_answer         proved      ec_reg_bridge.sv as it is, reg_ack only for a request that the core answered
    reg_answer_aligned   pdr_answer_aligned proved      the same, with the acknowledge and its tag taken from one core edge
    reg_port_same        pdr_spec           proved      harness of reg_ack_low_spec, original against original
    reg_port_cover       cover_spec         reached     harness of reg_ack_low_spec reaches reg_ack and a stale acknowledge
    reg_ack_low_modes    pdr_time_modes     proved      the same as reg_ack_low_time, in functional and test mode
    reg_answer_modes     pdr_answer_modes   proved      the same as reg_answer, in functional and test mode
    reg_stale_once       pdr_stale          proved      edges 7.27 and 20 ns apart, a late acknowledge taken on one reg_clk sample at most
    seq_step             kind               proved      leg_sequencer.sv, pass_step loaded on every edge but the start
    result_order         pdr                proved      assumption of sign_tag: every result answers a pass of the same reset period
    control_done         bmc                refuted     leg_sequencer.sv, estimate done after the first group (control)

The partition checks took 897 to 958 seconds each, four at a time, and
``reg_ack_low_time`` 616 seconds.

Not checked
-----------

- The partition proofs assume ``upd_step`` as ``ec_leg_control`` drives
  it and the inputs of the partition port table. No check proves those
  assumptions against the top's RTL.
- SRAM writes before the end of the first reset are not compared in the
  partition miters. The enable mutant can make one there.
- The SRAM pair model and the metastability model are the only models of
  the macro and the synchronizers used here. No check compares them with
  the kit's behavioural model.
- The loose register port checks (``reg_ack_low``, ``pdr`` and the other
  tasks without ``SPEC_CLOCKS``) assume a slower or equal ``reg_clk`` with
  at least two core edges per cycle and set no upper bound on that count.
- The formal runs changed no RTL, test or flow file themselves. The RTL
  change that they led to (commit ec9f6cd) and the ``signoff`` runs on it
  are recorded in runs/signoff8.rst and runs/mutants.rst.
