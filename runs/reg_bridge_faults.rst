Register bridge faults after resets
===================================

Commit 40146c4 mended two faults of ``ec_reg_bridge`` that the bench of the
previous commit, 22d325c, did not show. The bench now has a check for each,
inside two of its existing runs, so the run count stays at twelve. Both checks
fail on the bridge of 22d325c and pass on that of 40146c4.

Stale acknowledge after a held request
--------------------------------------

A core reset cuts a read of ``LEG_STEP`` 3 just after the core has raised its
acknowledge. ``reg_ack`` rises for that acknowledge and falls with the reset.
The requester holds ``reg_req`` a few more cycles, which the handshake allows,
and the core repeats the read. The requester then lowers ``reg_req`` and
raises a read of ``ID`` in the next cycle, since it has seen ``reg_ack`` low
with its own request low. The old bridge matched the repeated acknowledge on
the edge that first sampled ``reg_req`` low, because it looked only at the
registered request. ``reg_ack`` rose with ``reg_req`` low, and the read of
``ID`` returned the value of ``LEG_STEP`` 3. The fix also requires
``reg_req`` high on the same edge.

Run ``stale_ack`` now follows its earlier sweep with 90 such sequences. The
core reset of minimum length comes 3 to 29 core cycles into the access, and
the request is held 3 to 11 cycles past its acknowledge. Each cycle of hold
moves the failing reset offset by 2.75 core cycles, so the run takes five
offsets around that line for each hold, not the whole plane. Half the
sequences are reads of ``LEG_STEP`` followed by a read of ``ID``, and half
are ``FREEZE`` writes followed by a coefficient write, which is read back. A
sequence fails if the next access is acknowledged in its first cycle or
returns the wrong data. The register-port monitor fails any ``reg_ack`` that
rises while ``reg_req`` is low.

A temporary version of the run swept the full plane of 48 offsets and 9
holds for both kinds (864 sequences) on the old bridge, and 41 failed, at
offsets from 7 to 28 with one or two holds each. The chosen subset fails 41
of its 90 sequences on the old bridge (22 reads and 19 writes), and it failed
at least 21 reads at every ``reg_clk`` phase tried (0.5, 3.17, 5.0, 7.9,
11.3, 15.1 and 18.6 ns).

Withdrawn write under a register reset
--------------------------------------

A write of 0x00C9_735D to ``LEG_STEP`` 2 is raised, and ``reg_rst_n`` falls
in the first ``reg_clk`` cycle of the request. The requester lowers
``reg_req`` at once and leaves a write of 0 to ``LEG_CTRL`` 2 on the bus
during the reset. The old bridge loaded the held fields on every edge with its
request low, which the reset forces. Where the core's request synchronizer had
caught the request more than 5.46 ns (20 - 2 x 7.27 ns) after the edge, the
core copied the fields after the next ``reg_clk`` edge and wrote 0 to
``LEG_CTRL`` 2. The fields now load only on the edge that raises the request.

Run ``reg_reset`` now ends with 28 such writes. The request is placed so that
the next ``core_clk`` edge comes 3.4, 5.6, 6.2 or 6.8 ns (each plus up to
0.4 ns) after the ``reg_clk`` edge, and ``reg_rst_n`` falls 7.3 to 19.5 ns
after it. Each write is followed by a read of every control register. The
withdrawn ``LEG_STEP`` write may be done or not, and every other register must
hold its earlier value. On the old bridge all 21 writes in the band from 5.46
ns fail and the 7 at 3.4 ns pass.

Monitor change
--------------

An acknowledge that is still crossing when a core reset comes can raise
``reg_ack`` up to 62 ns after ``core_rst_n`` falls, and ``reg_ack`` then falls
with ``reg_req`` high. The monitor counted such a pulse as an acknowledge of
the access after the reset and failed the fall, which the interface allows.
It now gives a ``reg_ack`` that rises less than four ``reg_clk`` periods after
``core_rst_n`` falls to the access that the reset cut. A repeated access after
a reset of minimum length raises ``reg_ack`` no sooner than 120 ns after it.

Access time
-----------

Every run now times each access that the requester ends as soon as it sees
``reg_ack``, from the ``reg_clk`` edge that first samples ``reg_req`` high to
the edge at which ``reg_ack`` falls. Accesses that a reset meets, or that
begin less than five ``reg_clk`` periods after a reset ends, are left out. A
run fails if an access takes more than 16 cycles, or a ``FREEZE`` write to an
adapting leg more than 24, at the rated clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Access
     - Bound (cycles)
     - Longest, 12 lanes
     - Longest, 16 lanes
   * - Control register or coefficient
     - 16
     - 12 (control registers 11)
     - 12
   * - ``FREEZE`` of an adapting leg
     - 24
     - 16 (run ``freeze``)
     - 15 (run ``freeze``)

Results
-------

``signoff run signoff/mythen_ec.toml --only bench`` with the new bench and
the bridge of 22d325c::

    FAIL  bench        14 of 16 items passed, 40 s
        fail run/test=reg_reset,seed=4: BENCH FAIL at 267143.170 ns (core edge 36746): LEG_STEP 3 write withdrawn by reg_rst_n 7.30 ns after the edge, core_clk 5.98 ns after it: 81c reads 00000000, expected 00000001
        fail run/test=stale_ack,seed=12: BENCH FAIL at 52083.170 ns (core edge 7164): reg_ack rose while reg_req was low

The next line of ``stale_ack`` names the sequence::

    BENCH FAIL at 52163.170 ns (core edge 7175): held request: reg_ack 1 cycle after the request to 800 rose, after a read of LEG_STEP 3, core reset 7 core cycles after it rose, request held 4 cycles past reg_ack

With the bridge of 40146c4, the bench alone and then with coverage (the two
builds in parallel)::

    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 86 s

Coverage stays at 100% of lines and branches. ``make bench-lanes16`` passes
the same 16 items at 16 lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Simulated before
     - Simulated after
   * - ``stale_ack``
     - 52 us
     - 114 us
   * - ``reg_reset``
     - 229 us
     - 361 us
   * - All twelve runs
     - 3863 us
     - 4057 us

The processor time of all twelve runs (``rtl_simulation_s``) was 1.6 to
2.4 s with the new checks and 1.5 to 2.2 s without them, against the 40 s
that sign-off allows. The seconds on the bench line include the bench's
build, which takes most of them and varies with the load of the machine.
The bench without the new checks gave 36 to 46 s there on the same day.

Not checked
-----------

* No gate-level simulation was run with the new checks, on either netlist.
* The mutant and formal checks were not rerun.
* The reset in the first cycle of a write is only swept with a write to
  ``LEG_STEP`` and ``LEG_CTRL`` on the bus. Coefficient writes withdrawn in the
  same way are not covered.
* After a first failure, later read-backs in ``reg_reset`` repeat the damage
  of the earlier write, because the model is not corrected.

Register reset just after a core reset
======================================

Commit 614bdf4 mends a third fault of the same kind. The requester holds an
acknowledged read of ``LEG_STEP`` and drives a write on the bus, which the
handshake allows once ``reg_ack`` has risen. A core reset cuts the access and
is released, and ``reg_rst_n`` falls a fraction of a nanosecond before a
``reg_clk`` edge while ``reg_req`` is still high. On that edge ``request`` was
already cleared by the reset and ``armed`` still set, so the old bridge loaded
the bus into the held fields. The core, which left its own reset on the next
edges and still saw the request through its synchronizer, executed the write.
The fields now load only with ``rst_n`` high and where ``request_last`` is low.
``request_last`` follows the request but is cleared by a reset only on an
edge, so it is still high on the first edge of the reset.

Run ``reg_reset`` now ends with 104 such sequences: reads of ``LEG_STEP``
with a write to ``LEG_STEP`` or a write of 0 to ``LEG_CTRL`` of the same leg
on the bus, ``reg_rst_n`` 0 to 3 core cycles after ``core_rst_n`` rises in
quarter-cycle steps, 0.15, 0.475 or 0.8 ns before the ``reg_clk`` edge, in
each quarter of the ``core_clk`` cycle, and ``reg_req`` lowered just after
that edge or held through the reset. The ``reg_clk`` edge is chosen for the
core phase, because the clocks return to nearly the same phase every four
``reg_clk`` cycles. Every control register is read back after each
sequence, and a held request must get no ``reg_ack`` until it falls.

Register resets close together
------------------------------

``armed`` is cleared on the first edge of a reset, found from the
synchronized reset of the previous edge. That stays asserted until the third
``reg_clk`` edge after a release, so a second reset asserted before it keeps
the low samples of the first one, and a request held through it is passed on
and acknowledged. The RTL is not changed for this. The interface now requires
``reg_rst_n`` to stay released across three rising ``reg_clk`` edges between
resets, and a monitor in the bench fails any reset closer than that. The
first-access step of ``reg_reset`` asserted its reset one edge after the
previous release and now waits three edges. Twelve sequences at the end of
``reg_reset`` raise a write in the first cycle after a release and assert the
next reset 0.3 to 20.3 ns after the third edge, with ``reg_req`` held through
it. Any ``reg_ack`` before ``reg_req`` falls fails the run, and afterwards
``LEG_STEP`` must hold the old or the new value with every other register
unchanged.

Results
-------

``signoff run signoff/mythen_ec.toml --only design,bench`` with the new bench.
On a copy with the bridge of commit e3f7f8b, only ``reg_reset`` fails, first
with::

    BENCH FAIL at 366983.170 ns (core edge 50479): read of LEG_STEP 1 cut by core_rst_n, reg_rst_n 1.82 ns after its release, 0.61 ns after core_clk, 0.475 ns before reg_clk, request lowered: 815 reads 00012d96, expected 00040084

With ``+max_errors=1000`` the run fails 62 of the 104 sequences, 30 with the
request lowered and 32 with it held. Counted by the ``core_clk`` edges
between the core reset's release and the fall of ``reg_rst_n``, all 32
sequences with one edge fail, 30 of the 32 with two, and none of the 40 with
none or three. The twelve sequences at the shortest spacing pass
on both bridges. On a copy of the bench that asserts the second reset one
edge after the release, the monitor fails first, and the held request is
then acknowledged::

    BENCH FAIL at 744993.470 ns (core edge 102475): reg_rst_n asserted again before the third reg_clk edge since its release (1 seen)
    BENCH FAIL at 745243.170 ns (core edge 102509): reg_ack for a request held through reg_rst_n: LEG_STEP 0 write withdrawn by reg_rst_n 0.30 ns after the third reg_clk edge since the previous release

With the bridge of commit 614bdf4 all twelve runs pass at 12 and at 16
lanes (``PASS bench 16 of 16 items passed``). The simulated time of
``reg_reset`` grew from 361 to 793 us, and all twelve runs take 1.75 to 2.5 s
of processor time together.

Not checked
-----------

* Of the twelve writes withdrawn at the shortest spacing, eleven were
  executed, so the outcome where the core never saw the request is met once.
* The sequences after a core reset put only ``LEG_STEP`` and ``LEG_CTRL``
  writes on the bus.
* A reset that falls within the setup and hold window of a ``reg_clk`` edge
  is not modelled by the bench (F-5 in doc/design_review.rst).

Register reset close to a reg_clk edge
======================================

In the bridge of commit b182e01, ``reset_held <= !rst_n`` and ``armed <=
(armed & (rst_n | reset_held)) | !reg_req`` both took the asynchronously
asserted ``rst_n`` as data, and the first edge of a reset was decided from
both. Where ``reset_held`` took the assertion on an edge and ``armed`` did
not, ``armed`` was never cleared for that reset, and a request held through it
was passed on after the release and acknowledged. The window lies where the
two registers' input paths from ``rst_n`` differ (one inverter against an
``o21ai`` and a ``nand2``), so zero-delay simulation and the formal harness,
which take a reset as seen by every register on one edge, never showed it.
``request_last`` and the field load enable also took ``rst_n`` as data.

Commit 71d1956 lets only the first stage of a further ``mythen_sync``
(``u_reset_seen_sync``) sample ``rst_n``. ``armed`` is cleared on the first
edge that finds its output ``reset_seen`` high, ``request_next`` is held low
while ``reset_seen`` is high, and ``request_last`` and the field load enable
follow ``request_next`` alone. The first stage is named ``stage1`` like every
other synchronizer's, so the flow keeps its output net bare, the floorplan
check requires it to be followed by its second stage in chain 8 and joined to
it by a bare net (six synchronizers in the top, up from five), and the MTBF
estimate lists it.
Requests now pass on the fifth ``reg_clk`` edge after ``reg_rst_n`` rises at
the earliest, the third in test mode, two edges later than before. The
interface's Resets section gives both, and the bench's ``test_mode`` run
times them.

Sweep with cell delays
----------------------

``make reset-sweep`` synthesizes the bridge with its synchronizers alone to
the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C) cells, writes their
delays with OpenSTA to SDF (clear arcs included, no wire delays) and runs it in
Icarus at 50 MHz with ``test_mode`` at 0. ``reg_req`` is raised at 212 ns and
held, ``reg_rst_n`` is asserted at 801 offsets from 3 ns before to 1 ns after
the edge at 310 ns and released at 413 ns, and a simple core model answers
each request. A request that rises again after the assertion, or any
``reg_ack``, fails the offset. A control case lowers ``reg_req`` in the reset
and raises another access after it, which must rise once with its own fields
and be acknowledged. ``make reset-sweep-bad`` applies
``tests/cases/reg_bridge_reset_race.patch`` (the bridge of b182e01) to a copy.

.. list-table::
   :header-rows: 1

   * - Bridge
     - Slow cells
     - Fast cells
   * - b182e01
     - request passed at -1.710 to -1.445 ns (54 offsets)
     - request passed at -0.740 to -0.625 ns (24 offsets)
   * - 71d1956
     - none of 801
     - none of 801

The control passed at every offset on both bridges, and ``rst_n`` fell on
both sides of the edge in every sweep (1.69 ns before to 2.31 ns after, slow
cells, mended bridge). Both targets take 35 s on four processes and run in
``make ci``.

Bench and formal checks
-----------------------

The bench's ``test_mode`` run times the first read after a register reset
against a plain read (6 edges). It took 10 edges in functional mode and 8 in
test mode, as the interface gives, and ``reset_at_limit`` now requires the
write that the second reset withdraws before the fifth edge to be dropped.
``signoff run signoff/mythen_ec.toml --only design,bench`` passed 16 of 16
bench items. Before the bench change only ``test_mode`` failed, with::

    reg_ack 8 edges after a request raised as reg_rst_n rose in test mode, 6 at most without a reset

``python3 formal/mutants/run_proofs.py`` ran the register port's fourteen
checks on the mended bridge (results in runs/mutant_proofs.rst). Every check
gave its expected result except the two loose-clock checks, whose clocks lie
outside the specification. ``reg_answer_modes`` needed 2746 s, more than the
30 minutes that ``reg_port.sby`` allowed, which is now two hours. The harness
drives a reset at any step between clock edges. With one register sampling the assertion, either outcome of that
sample, metastable or not, is the one of a reset asserted just before or just
after the edge, so the harness now covers the case of F-5.

Not checked
-----------

* The sweep has no wire delays, an ideal clock and no setup or hold checks,
  so a flip-flop sampling inside its window takes a clean 0 or 1. It covers
  one sequence, a read held through a reset of five or six edges at
  50 MHz, in functional mode only.
* The argument that fields loaded on the first edges of a reset reach the
  core after its last copy of the withdrawn access rests on the 8 ns input
  delay of ``reg_req`` and the 7.27 ns crossing bound. No simulation checks
  it.
