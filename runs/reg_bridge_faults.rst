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
