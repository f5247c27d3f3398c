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

Test mode and the partition bench
---------------------------------

Two benches were added against the survivors above, with no change to the
RTL or the draw. The top bench has an eleventh run, ``test_mode``, in all
three design files. It times a read raised in the first ``reg_clk`` cycle
after a ``reg_rst_n`` of minimum length, first in functional mode, then with
``test_mode`` at 1, then again after leaving test mode. With the synchronizer
in the path the acknowledge comes two edges later than a plain read, and with
the bypass it comes no later than a plain read. The run also checks that
switching ``test_mode`` disturbs neither ``reg_ack`` nor ``reg_rdata``, that
the register map and a coefficient pair work in test mode, and that a request
held through the reset is ignored until it falls. It ends with a core reset
and 20 strobes against the model, because the open clock gate shifts the
transmit history on every edge. ``scan_en`` stays at 0, because the netlist
has chains that the RTL lacks and the same run is replayed on netlists.

The partition has its own bench, ``tb/mythen_leg_tb.sv``, listed as an
``[[extra_bench]]`` of ``signoff/mythen_leg.toml``. It drives ``mythen_leg``
at its ports by the partition port table and keeps an edge-by-edge model of
the SRAM: reads at T+2+2g, write-backs at T+5+2g and each coefficient access
on the first free write-parity edge E >= A+2. It checks ``echo_valid`` on
exactly edge T+23 with its estimate, ``coef_ack`` on exactly E+2 (A+2 outside
4L) with its read data, and reads every pair back at the end. Every input
that the table leaves free, such as ``seq_phase``, ``upd_*``, the windows and
the access fields, gets a new random value on each edge where it is not
sampled. Starts are also offered where ``seq_slot`` is 1, which the partition
must ignore. The ``traffic`` run has 300 passes with mixed gaps, and the
``dense`` run has 200 adapting passes, mostly back to back, so that accesses
wait for a free write-back slot. Both also pass with a 16-lane package, which
no make target runs.

Run: ``signoff run signoff/mythen_ec.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/mythen_leg.toml``, before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, mutants of all modules
     - 28 of 30
     - 28 of 30
   * - Top, control mutants
     - 18 of 20
     - 18 of 20
   * - Top, lines
     - 431 of 431
     - 431 of 431
   * - Top, branches
     - 202 of 203
     - 203 of 203
   * - Partition, mutants of all modules
     - 29 of 30
     - 29 of 30
   * - Partition, control mutants
     - 19 of 20
     - 20 of 20
   * - Partition, lines
     - 144 of 144
     - 144 of 144
   * - Partition, branches
     - 52 of 53
     - 53 of 53

The report lines after the change, top level::

    coverage branches pass 100 % (at least 90), 203 of 203 covered
    mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
    note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
    note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
    note: survivor 98 (control): rtl/ec_reg_bridge.sv:91: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
    note: survivor 101 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

and partition level::

    coverage branches pass 100 % (at least 90), 53 of 53 covered
    mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: control: 95.0% by the design's own bench alone, which is what binds at a release
    note: survivor 14 (all): rtl/mythen_leg.sv:168: gen_sram[0].enable stuck at 1

The partition bench catches ``read_issue & start`` stuck at 1 in the logic of
``pass_phase`` (mutant 94, in its ``dense`` run), since ``seq_phase`` now
changes during the pass. It catches the same inversion of the ``pass_step``
load as survivor 101 as well, when that change is made to a copy of the
sequencer. It cannot answer survivor 101 itself, because that mutant is drawn
in the top's run, where the top drives the partition. The draws were the
same before and after. The line numbers in the notes are the tool's and do
not match the source files.

Survivors
~~~~~~~~~

The five survivors below were studied in the RTL. No stimulus that the
specification allows was found to show any of them at the ports. These are
written arguments, not proofs. The tool's own proof did not finish for any of
them, and no other formal check was made.

``ec_sign_store.sv``, tag bit 1 of entry 15 inverted at Q.
  The tag has no reset and keeps its value through a feedback mux, so the
  inverted bit is fed back and toggles on every edge after a write. Pass n
  writes the tag of entry n mod 16 on its start edge, and pass n+16 compares
  it on its own start edge. A start comes only where the top's ``seq_slot``
  is 1, and ``seq_slot`` toggles on every edge from the core reset on. Two
  starts in one reset period are therefore an even number of edges apart,
  and the compare sees the bit as it was written. A core reset clears
  ``valid``, and entry 15 becomes valid again only with the result of pass 15
  of the new period, whose start has written the tag again. No input changes
  either fact.

``mythen_leg.sv``, SRAM 1 of ``u_leg2`` selected by every coefficient access.
  A write to a pair in SRAM 0 or SRAM 2 also writes SRAM 1, but with an
  all-zero mask, since ``write_issue`` is 0 in a grant cycle. The macro then
  changes no word, and ``A_DOUT`` stays as it is because ``A_REN`` is low. A
  read changes ``A_DOUT`` of SRAM 1 on the access edge E, which is a
  write-parity edge, and lanes 4 to 7 capture it at E+1. That capture is
  unused. The returned pair lies in another SRAM. Products that are
  accumulated, and write-back data, are both taken from the capture one edge
  after a pass read, which falls on the other parity. The parities are fixed
  by the sequencer, which reads only where ``seq_slot`` was sampled 0 and
  grants only where it was sampled 1.

``mythen_leg.sv``, ``gen_sram[0].enable`` stuck at 1 (partition draw).
  SRAM 0 then reads on every edge on which it would otherwise be idle, and
  writes are unchanged. The same parity argument holds: the extra reads
  change only captures that neither the accumulator, the write-back data nor
  an access's read data use. The partition bench does not show it either.

``ec_reg_bridge.sv``, clear of ``ack_low`` on a new request stuck at 0.
  ``reg_rst_n`` still clears ``ack_low``, which is set again only once the
  acknowledge has been seen low. Without that reset, a stale acknowledge can
  answer a new request only if it carries the new request's tag, and the tag
  toggles at every rise of the request. The core acknowledges only a request
  that it has seen high from the copy of its fields on, and drops the
  acknowledge once it sees the request low. A request is low for at least
  one ``reg_clk`` cycle, which is more than two ``core_clk`` samples, so the
  core never misses a fall. A stale acknowledge therefore carries the tag of
  the request that has just fallen, and the next request has the other tag.
  The request after that can rise only after its predecessor's own
  acknowledge or a reset, and by then the stale acknowledge has fallen. A
  trial sweep of 400 register resets at random points of an access, with a
  core reset in every third, was run against this mutant at the minimum
  reset length and at 1.5 ``reg_clk`` cycles, and did not show it. The sweep
  is not kept as a run, since the ``reg_reset``, ``handshake`` and
  ``min_resets`` runs cover the same cases.

  This argument does not hold. A formal check (runs/mutant_proofs.rst)
  found a sequence, with register cycles of 1.5 to 2 core cycles, in which
  the core misses a fall and the mutant raises ``reg_ack`` for a request
  that the core never executed. At the specified clocks the bench run
  ``stale_ack`` then showed the mutant, and also a fault of the original
  RTL with the same symptom (fault F-3 of doc/design_review.rst,
  runs/stale_ack.rst). With the fix, which synchronizes ``ack_tag``, the
  mutant survives the ``--only`` run of the top again (control figure 18 of
  20). No run shows it on the fixed RTL at the specified clocks, and none
  has shown that it cannot be seen there. The two sections on this
  survivor at the end give the formal results, the second on the bridge
  that compares the tag on the second sample.

``leg_sequencer.sv``, ``pass_step`` loaded on every edge except the one after a start.
  The top loads ``upd_step`` only on the edge that also raises ``seq_start``,
  or clears it at a core reset. The mutant takes a new step at T+2 instead
  of T+1, and the first updater operand that uses it is registered at T+3.
  After a core reset it follows the cleared value two edges after the
  sequencer and the SRAM pin registers have been cleared, so no write-back
  uses it. At the partition's own ports the same change is visible, as
  above, but not through the top.

Not checked
~~~~~~~~~~~

The ``test_mode`` run had not run on a netlist when this was written.
``gatesim`` replays it on the synthesized and final netlists in a full
sign-off run. It did so in builds E2 and F, where ``gatesim`` passed all 22
items at each level (runs/route4.rst, runs/route5.rst).
An ``[[extra_bench]]`` does not count at a release, so at a release the
partition's control figure is 19 of 20, with mutant 94 surviving again.
``make bench-lanes16`` passes with the new run (15 of 15 bench items), and
the model tests pass.

The register port survivor after the tag synchronizer
-----------------------------------------------------

The mutants ran again on the RTL of commit 290c7e8, whose bridge is that of
commit a6bca87 with ``u_ack_tag_sync``, with no change to the RTL, the bench
or the draw: ``signoff run signoff/mythen_ec.toml --only
lock,design,bench,coverage,mutants`` with its own ``--out`` folder. The
survivors are the four of the run after the RTL freeze, and the ``ack_low``
note now gives the line of the current source::

    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 180 s
        note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
        note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
        note: survivor 98 (control): rtl/ec_reg_bridge.sv:103: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
        note: survivor 101 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

The two mutant items of its report.json::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The formal checks of runs/mutant_proofs.rst then decided survivor 98 at the
specified clocks. It can be seen at the ports, but only where ``ack_tag``
reaches the register side later than ``ack``, which the 7.27 ns bound on
paths between the clocks allows, or where the tag's first stage settles a
cycle late. The register side then takes a late acknowledge of a dropped
request with the tag before it, which is the next request's tag, and the
mutant raises ``reg_ack`` for a request that the core has not executed.
Where both cross alike, as in every RTL simulation, the mutant is proved
equal to the original, so no bench run can catch it. None was added. A
run would have to delay a net inside ``dut``, and the bench already has
the twelve runs that sign-off allows.

The same crossing breaks the bridge as it is. A scratch copy of the top
with the tag delayed by 6 ns, or by 1 ns with the request delayed by 5 ns,
fails ``stale_ack`` with the symptom of fault F-3, and the formal check
``reg_answer`` finds a ``reg_ack`` for a coefficient access that the core
has not finished. F-3 is therefore open again, and the survivor points at
the fault rather than at a gap in the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, mutants of all modules
     - 28 of 30
     - 28 of 30
   * - Top, control mutants
     - 18 of 20
     - 18 of 20
   * - Survivor 98 at the specified clocks
     - no test and no proof
     - seen only with the tag crossing late, proved equal otherwise
   * - ``stale_ack`` on the bridge as it is, crossing delays within 7.27 ns
     - not run
     - fails, scratch copy only

Not checked
~~~~~~~~~~~

``gatesim`` and ``make bench-lanes16`` were not run, since neither the
RTL nor the bench changed. The scratch copy is outside the repository,
and its delays are chosen values, not routed ones.

The register port survivor after the second-sample compare
----------------------------------------------------------

Commit ec9f6cd compares the acknowledge tag only on the second sample of a
high acknowledge (``ack_seen`` in ``ec_reg_bridge``), because the formal
checks and the scratch copy above showed ``reg_ack`` for an unfinished
request where the tag crosses later than the acknowledge. The mutants ran
again on that commit, with no change to the bench or the draw:
``signoff run signoff/mythen_ec.toml --only
lock,design,bench,coverage,mutants -j 3`` with its own ``--out`` folder::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 249 s
        note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
        note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
        note: survivor 98 (control): rtl/ec_reg_bridge.sv:113: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
        note: survivor 101 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step
        note: survivor 103 (control): rtl/ec_leg_control.sv:57: bit 1 of the value after 'flight <= flight - 1'b1;' stuck at 0, in the logic of g_leg[2].u_control.flight (Yosys's $mux, pin Y, bit 1 of 5)
    SIGNOFF PARTIAL mythen_ec (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The two mutant items of its report.json::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

Survivor 98 is the mutant of runs/mutant_proofs.rst. On this bridge the
formal checks prove it equal to the original with edges placed at the
specified clocks and the tag up to one core period late, in functional and
in test mode, and the scratch copy passes ``stale_ack`` with it for every
delay setting that failed before. A late acknowledge is taken high on at
most one register sample while a later request is up, and the bridge needs
two, so the clear of ``ack_low`` decides nothing at the specified clocks.
The mutant is still visible with register cycles of two core cycles or
less, which the specification does not allow. Within the crossing model the
survivor is therefore an equivalent mutant at the specified clocks rather
than a gap in the bench.

Survivor 103 is new. The draw is the same as in the run above, mutant for
mutant, and in that run the ``freeze`` run caught mutant 103. The mutant
makes the pass-in-flight counter of leg 2 skip counts, so the leg reports
itself frozen about ten edges early. The ``freeze`` run catches that only
where the freeze acknowledge waits for the counter, and the new register
adds one ``reg_clk`` cycle to every acknowledge. Whether that moved the
sweep's leg 2 slots out of the window was not examined, and no test was
changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 290c7e8
     - Commit ec9f6cd
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Lines
     - 431 of 431
     - 436 of 436
   * - Branches
     - 203 of 203
     - 205 of 205
   * - Bench latency, strobe to cleaned sample
     - 29 cycles
     - 28 cycles
   * - Top, mutants of all modules
     - 28 of 30
     - 28 of 30
   * - Top, control mutants
     - 18 of 20
     - 17 of 20
   * - Survivor 98 at the specified clocks
     - seen with the tag crossing late
     - proved equal in the formal model
   * - ``stale_ack``, scratch copy, crossing delays within 7.27 ns
     - fails for 37 of 62 settings
     - passes all 62 settings

Not checked
~~~~~~~~~~~

``gatesim`` and ``make bench-lanes16`` were not run on commit ec9f6cd. The
cause of survivor 103 was not traced in simulation, and the latency figure
moved by one cycle without being examined. The formal result for survivor
98 holds within the crossing model of runs/mutant_proofs.rst, whose bound is
one core period on every path between the clocks.

Survivor 103 and the freeze sweep on every leg
----------------------------------------------

Mutant 103 clears bit 1 of every count of the pass-in-flight counter of leg
2, so the counter runs 20, 17, 16, 13, 12, 9, 8, 5, 4, 1, 0 and reaches zero
ten edges early. ``FROZEN`` of leg 2 then rises before the pass has written
back groups 3 to 7, and a freeze written early in an adapting pass is
acknowledged too soon.

At the ports this shows only in the time of the acknowledge. A coefficient
access that follows the acknowledge reaches the core only after the
acknowledge, the fall of the request, the fall of the acknowledge and the
next request have all crossed, which takes longer than the ten edges that
the mutant gains. The partition writes its words back whatever ``FROZEN``
says. A scratch copy of the new bench with its timing check turned off
passes with the mutant.

The ``freeze`` run wrote the freeze at 28 offsets after a strobe, on leg k
mod 4, and held the acknowledge to a bound that puts the last write-back at
S+20 and counts two ``reg_clk`` flip-flops after it. A scratch copy with the
bridge of commit 290c7e8 and the mutant on leg 2 fails the committed bench
at offsets 2 and 6, with the acknowledge 20 ns before that bound::

    BENCH FAIL at 91063.170 ns (core edge 12526): DR-6: freeze of leg 2 acknowledged at 78713.170 ns, before 78733.170 ns, the earliest after its pass's last write-back

The second sample adds one ``reg_clk`` cycle to every acknowledge, which
puts the mutant's acknowledge on the bound, so the check passed.

The run keeps that sweep and adds one on each leg in turn, with the freeze
written 0 to 23 cycles after a strobe (96 writes, task ``freeze_in_slot``).
Right after the acknowledge the bench reads the whole of group 7, the last
word that the pass writes back, then ``LEG_STATUS`` and one pair of each
other word, and compares them with the model after that pass's update. The
pair moves with the offset, so each leg's sweep reads every pair of the
set. Where the freeze can come before the pass starts (offsets below 10),
the reads decide between the words before and after the update. The
acknowledge is then timed against the pass's own last write-back. Group 7
is written back at T+19 and ``cnv_valid`` rises after T+25, so that
write-back lies six edges before the strobe's ``cnv_valid``, which the bench
now records. ``reg_ack`` can rise no earlier than the third ``reg_clk`` edge
from that edge, after the two synchronizer stages and the ``reg_ack``
register. The check applies where the read-back shows that the pass changed
the set, which it did for all 96 writes. No earlier check was changed.

On the RTL as it stands every leg keeps 20 ns, the second-sample cycle::

    DR-6 slot sweep: leg 2 done, least acknowledge margin 20.0 ns
    test freeze done at 840.1 us after 115563 core cycles
    BENCH PASS

A scratch copy of the RTL with the mutant on leg 2 alone fails at offsets 0
to 9 and 11 of leg 2 (with ``+max_errors=500``), 20 to 60 ns early. The
mutant run of sign-off gives the same first line::

    BENCH FAIL at 494003.770 ns (core edge 67951): DR-6: freeze of leg 2 in slot 0 acknowledged at 489993.170 ns, before 490053.170 ns, the earliest after the last write-back at 489994.365 ns

``signoff run signoff/mythen_ec.toml --only
lock,design,bench,coverage,mutants -j 3`` with its own ``--out`` folder, on
the RTL of commit ec9f6cd with the new bench::

    PASS  bench        16 of 16 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 214 s
        note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
        note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
        note: survivor 98 (control): rtl/ec_reg_bridge.sv:113: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
        note: survivor 101 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

Its mutants.csv gives mutant 103 as caught by ``test=freeze,seed=9``. The
bench at 16 lanes ran through ``signoff/mythen_ec_lanes16.toml``, the
command that ``make bench-lanes16`` runs, with its own ``--out`` folder and
the package copy that the target writes. It passed 16 of 16 items, and its
``freeze`` run ended at 1002.4 us with 20 ns of least margin on every leg.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ec9f6cd
     - New ``freeze`` run
   * - Top, mutants of all modules
     - 28 of 30
     - 28 of 30
   * - Top, control mutants
     - 17 of 20
     - 18 of 20
   * - Survivor 103
     - survives
     - caught by ``freeze``
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Lines and branches
     - 436 of 436, 205 of 205
     - 436 of 436, 205 of 205
   * - ``freeze`` run, simulated time at 12 lanes
     - 407.6 us
     - 840.1 us
   * - ``freeze`` run, Verilator wall time at 12 lanes
     - 0.110 s
     - 0.181 s
   * - Bench at 16 lanes
     - not run
     - 16 of 16

Not checked
~~~~~~~~~~~

``gatesim`` ran the new bench later, on build Y's netlists at both levels
(runs/signoff8.rst), and passed. The mutant copy and the copy
with the older bridge are scratch copies outside the repository. The bound
rests on the latency table of the plan: a change to the stages between the
write-back of group 7 and ``cnv_valid`` must change
``VALID_AFTER_WRITE_BACK`` in the bench with it.

The held address survivor at the bridge of 614bdf4
--------------------------------------------------

The top's sign-off run of build Z3 with the bench of commit 9418bd2 drew a
new control survivor in the field load of the register bridge::

    note: survivor 96 (control): rtl/ec_reg_bridge.sv:76: 'rst_n && request_next && !request_last' stuck at 1 as the condition of 'if (rst_n && request_next && !request_last) begin', in the logic of u_reg_bridge.addr

The mutant loads the held address, but not the write flag or the data, on
every ``reg_clk`` edge. Every bench sequence that changes the bus after
``reg_ack`` started with a read, and a read that the core repeats at another
address after a core reset shows nothing. Commit a948d70 adds eight
sequences at the end of ``stale_ack``: a ``LEG_STEP`` write is held past
``reg_ack`` while the bus carries a write to ``LEG_STEP`` of another leg or a
write of 0 to ``LEG_CTRL`` of the same leg, a core reset of minimum length
cuts it 1 to 3 cycles and 1.3 to 7.6 ns after the acknowledge, the core
repeats it, and every control register is read back. On a scratch copy with
the mutant, ``stale_ack`` fails at the first of them::

    BENCH FAIL at 115143.170 ns (core edge 15838): LEG_STEP 0 write cut by core_rst_n 1 reg_clk cycles and 1.3 ns after reg_ack, bus on LEG_STEP 1: 811 reads 00040084, expected 0000c895

In the top's sign-off run of ``make signoff`` at commit a948d70 the mutant
is caught. The survivors there are those of build Z2 (``u_signs.tag``, the
partition's SRAM select, the stuck clear of ``ack_low`` and ``pass_step``,
numbered 3, 24, 99 and 102 in this draw), and the top catches 28 of 30 and
18 of 20 control mutants, against 28 of 30 and 17 of 20 with the bench of
9418bd2.

Survivors at the bridge of 71d1956
----------------------------------

The bridge of commit 71d1956 adds the synchronizer ``u_reset_seen_sync``,
``reset_seen_last`` and the gating of ``request_next``, and drops
``reset_held`` and the ``rst_n`` terms of ``request_last`` and the field
load. The top's sign-off run of build Z4 (``make signoff`` at commit
26c2bf1, runs/signoff11.rst) drew no survivor in that logic. Its survivors
are those of build Z3, renumbered in this draw::

    note: survivor 3 (all): rtl/ec_sign_store.sv:44: u_signs.tag[46] inverted (Yosys's $dff, pin Q, bit 1 of 3)
    note: survivor 24 (all): rtl/mythen_leg.sv:166: 'access_pair[PAIR_BITS-1:1] == s' stuck at 1 in 'access_grant & (access_pair[PAIR_BITS-1:1] == s)', in the logic of u_leg2.gen_sram[1].selected
    note: survivor 96 (control): rtl/ec_reg_bridge.sv:147: 'request_next && !request' stuck at 0, in the logic of u_reg_bridge.ack_low
    note: survivor 99 (control): rtl/leg_sequencer.sv:76: 'read_issue & start' inverted as the condition of 'if (read_issue & start) begin', in the logic of u_leg0.u_sequencer.pass_step

Each has its written argument and formal check above and in
runs/mutant_proofs.rst, where the ``ack_low`` copy was taken again from the
new bridge.
