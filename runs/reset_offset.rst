Partition reset offset
======================

Runs: ``make reset-offset reset-offset-bad`` (``flow/sim.mk``) at commit
82f2f0c, whose RTL is unchanged since the freeze, and two more runs of the same
bench at larger offsets, given below with their arguments. Icarus Verilog 13.0
ran the RTL of ``designs/mythen_ec.json`` at 12 lanes with the kit's models of
``sg13g2_slgcp_1`` and of the 64x64 SRAM (``FUNCTIONAL``, without timing
checks), one thread for each run.

Review finding R2-4 is the case where one partition leaves core reset one
cycle after the top, since each level has its own synchronizer on
``core_rst_n``. The design's answer is that a partition keeps no slot parity of
its own and takes it from the top as the registered input ``seq_slot``. These
runs show that the answer holds.

How the bench works
-------------------

``tb/reset_offset_tb.sv`` holds two copies of ``mythen_ec``, the reference
and the offset copy, on the same clocks and the same inputs. In the offset
copy the output of one partition's reset synchronizer
(``u_legN.u_reset_sync.stage2``) is held low for one more edge, or high one
edge early, whenever the core leaves reset. The bench records the edge at
which every synchronized reset of both copies is first sampled high and fails
unless only that partition has moved, and by the asked number of edges.

Both resets are asserted from time 0 for their minimum lengths (8
``core_clk`` and 4 ``reg_clk`` cycles). Phases 2 and 5 of every leg are then
loaded through the register port (384 writes), the steps are set to
``START`` 3, ``FINAL`` 7 and ``INTERVAL`` 40, and every ``FREEZE`` is
cleared. Strobes follow at gaps of 16, 16, 17, 16, 18, 16, 17 and 16 cycles,
repeated, with phase tag 2 or 5 at random. The core is reset twice in
mid-traffic for 8 cycles, 5 and 13 cycles after a strobe. A coefficient write
to the offset partition is raised during the first reset and in the first
``reg_clk`` cycle after the second, and read back. The first strobe after each
release is sampled on the third and the fourth edge after ``core_rst_n``
rises, the earliest that the specification accepts.

From time 0 every top-level output is compared on every falling edge of its
clock, together with ``echo_valid``, ``echo_est``, ``coef_ack`` and
``coef_rdata`` of every partition. Data outputs are compared whether or not
their valid is high. The first difference fails the run with its cycle, port
and both values, and ``$fatal`` gives a non-zero exit. At the end the bench
compares every SRAM word of both copies and fails if none of the loaded
words has adapted, if fewer than 300 cleaned samples were seen, or if a
cleaned sample was unknown once the coefficients were loaded.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Case
     - Arguments
     - Result
     - Time
   * - ``u_leg0`` one cycle late
     - ``+leg=0 +late_cycles=1``
     - PASS
     - 17.3 s
   * - ``u_leg1`` one cycle late
     - ``+leg=1 +late_cycles=1``
     - PASS
     - 16.7 s
   * - ``u_leg2`` one cycle late
     - ``+leg=2 +late_cycles=1``
     - PASS
     - 15.7 s
   * - ``u_leg3`` one cycle late
     - ``+leg=3 +late_cycles=1``
     - PASS
     - 15.1 s
   * - ``u_leg0`` one cycle early
     - ``+leg=0 +late_cycles=-1``
     - PASS
     - 15.1 s
   * - ``u_leg1`` on its own parity, released with the top
     - ``+leg=1 +late_cycles=0 +own_parity``
     - PASS
     - 15.3 s
   * - ``u_leg1`` on its own parity, one cycle late
     - ``+leg=1 +late_cycles=1 +own_parity``
     - FAIL at cycle 3213, ``u_leg1 coef_ack``, as it must
     - 1.4 s
   * - ``u_leg1`` two cycles late
     - ``+leg=1 +late_cycles=2``
     - PASS
     - 15.5 s
   * - ``u_leg1`` three cycles late
     - ``+leg=1 +late_cycles=3``
     - FAIL at cycle 15002, ``u_leg1 coef_ack``
     - 8.4 s

Every passing run compared 20,897 cycles, with 464 strobes driven and 460
cleaned samples, and found all 192 loaded coefficient words adapted and all 768 words
equal in both copies. ``make reset-offset`` took 76 s and ``make
reset-offset-bad`` 19 s, with the bench already compiled (0.4 s). The bench
printed for ``u_leg1`` one cycle late::

    reset_offset_tb: top and partitions left reset at edge 11, u_leg1 of the offset copy at edge 12
    reset_offset_tb: core_rst_n asserted after edge 14984, 5 cycles after a strobe
    reset_offset_tb: top and partitions left reset at edge 14995, u_leg1 of the offset copy at edge 14996
    reset_offset_tb: u_leg1 of the offset copy takes seq_slot, which agrees with the top's
    reset_offset_tb: coefficient write to u_leg1 raised after edge 14988, core_rst_n released after edge 14992
    reset_offset_tb: pair 43 of u_leg1 reads back as written
    reset_offset_tb: partitions sampled the first coef_req at edge 14997 and the first seq_start at edge 14999
    reset_offset_tb: 192 of 192 loaded coefficient words changed, 0 of 768 words differ between the copies
    PASS  u_leg1 late by 1: 20897 cycles, 464 strobes, 460 cleaned samples equal

Why the offset is harmless
--------------------------

The partition has no parity counter. Its ``seq_slot_q`` register has no reset
and follows ``seq_slot`` through the reset, so every read, write-back and
coefficient access falls on the top's parity whenever the partition leaves
reset. A late partition only keeps its control registers cleared for one more
edge, and nothing reaches it in that edge. After the top leaves reset at edge
R, the partitions sample a coefficient request held through the reset at R+2,
the earliest that one can arrive, and the first pass start at R+4.

The margin runs agree with this. Two cycles late still passes. Three cycles
late, the partition's ``coef_req_q`` is still cleared at R+2, so it loses the
coefficient write that the core repeats after the reset, and the offset copy
never acknowledges it::

    FAIL  cycle 15002: u_leg1 coef_ack, reference 1, offset 0

The specification allows one cycle, which leaves one cycle of margin. The
limit comes from the register access that the core repeats after a reset. The
first pass start, at R+4, would allow a partition four cycles late.

Failure demonstration
---------------------

``make reset-offset-bad`` forces a parity onto ``u_leg1.seq_slot_q`` of the
offset copy that the bench counts from that partition's own synchronized
reset, as a partition without ``seq_slot`` would. Released with the top, the
count agrees with ``seq_slot`` and the run passes, so the force alone changes
nothing. Released one cycle late, the count is inverted, and the partition
grants coefficient accesses on the top's read parity. Its first access, the
first load write to ``u_leg1``, is acknowledged one edge early::

    reset_offset_tb: top and partitions left reset at edge 11, u_leg1 of the offset copy at edge 12
    reset_offset_tb: u_leg1 of the offset copy takes its own parity, which is inverted against the top's
    reset_offset_tb: load phases 2 and 5 of every leg
    FAIL  cycle 3213: u_leg1 coef_ack, reference 0, offset 1
    reset-offset-bad: the bench failed on u_leg1 with its own parity, as it must

The target passes only when the parity was inverted and the first failure is
a difference at an output of ``u_leg1``. Such a partition would also ignore
every pass start, since the sequencer takes a start only where the slot is
sampled 0. The bench stops at the first difference, so that is not shown.

The input port ``seq_slot`` itself is not forced, because Icarus joins it to
the top's net and the force would reach every partition. The bench checks
after each release that the other partitions of the offset copy still follow
the top's parity.

Not checked
-----------

- An early release of ``u_leg1`` to ``u_leg3``, and more than one partition
  offset at a time.
- Netlists. The bench runs on the RTL only, and the offset is forced, not
  produced by the synchronizers' timing.
- Other stimulus. Every run uses the same pseudo-random stimulus, two of the
  eight phase sets and 12 lanes.
- ``reg_rst_n`` in mid-traffic, and scan or ``test_mode``.

The bench is not one of the sign-off bench runs and does not run in CI.
