Design review
=============

Two reviews of the plan worked concrete cases through it and reported each
fault with its failing case. The plan was changed where a case held. Faults
that the flow itself showed later are kept in a third table. Each row gives
the fix, or the reason for none, and the testbench run or flow check that
tests it. Where no run tests a row, the row says so.

The testbench is ``tb/mythen_tb.sv``, and a run is named by its ``+test=NAME``
argument. ``designs/mythen_ec.json`` lists twelve runs (``min_resets`` with
two seeds). In build Z4, a ``make signoff`` at commit 26c2bf1
(runs/signoff11.rst), the sign-off run of each level passed its ``bench``
check, which runs them on the RTL at 12 lanes, and its ``gatesim`` check,
which runs the bench on the synthesized and the routed netlists. ``make
bench-lanes16`` runs the same runs at 16 lanes within ``make ci``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 9 35 34

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1 A strobe gap of 17 cycles puts a read and a write-back on one SRAM
       edge
     - high
     - Pass starts only on even slots of a free-running parity, at least 16
       cycles apart. Group 7 is written back at its own slot whether or not
       another pass follows.
     - Bench run ``gaps`` passes. It mixes gaps of 1 to 300 cycles with runs
       of 15 to 18, checks every cleaned sample against the model and reads
       back every adapted coefficient. No assertion watches the SRAM port
       itself.
   * - DR-2 A core reset just after a write edge changes the SRAM address and
       mask inside the hold window
     - high
     - A core reset never writes the SRAM. Registers that drive SRAM pins
       are cleared only on a clock edge from the synchronized reset.
     - Bench run ``core_reset`` passes. It asserts the reset at 24 offsets
       after a strobe of an adapting leg and reads the set back after each.
   * - DR-3 A reset of one domain clears register-port fields that the other
       domain still samples
     - medium
     - Address, write data, write enable and core-side read data have no
       reset. Only the request and acknowledge are reset.
     - Bench runs ``reg_reset`` (register reset in each of 16 cycles of a
       write), ``handshake`` (core reset in each of 16 cycles of a transfer)
       and ``min_resets`` (both resets in each of 14 cycles) pass.
   * - DR-4 At fewer than 16 lanes the tap map leaves holes and the register
       map names taps with no lane
     - medium
     - Tap L*g + j, windows at offsets L*g and L*g + 16, history of 8L + 16
       samples. Pairs from 4L upward read 0 and drop writes.
     - Bench run ``taps`` passes. It drives an impulse through every tap and
       writes and reads the pairs from 4L upward. All eleven runs also pass at
       16 lanes (``make bench-lanes16``).
   * - DR-5 A full-scale sum wraps in a 24-bit estimate and inverts the error
       sign
     - medium
     - Accumulation at full width, 29 bits at 12 lanes, and saturation to 24
       bits at ``echo_est``
     - Bench run ``taps`` passes, with full-scale input against coefficients
       at both limits.
   * - DR-6 A coefficient access that follows a freeze write is refused while
       the last adapting pass finishes
     - medium
     - The freeze write is acknowledged only when the freeze is in effect.
     - Bench run ``freeze`` passes. It writes the freeze at 28 offsets after a
       strobe and with strobes stopped, and fails an acknowledge that comes
       before the pass's last write-back. It also writes it at 24 offsets on
       each leg, reads the set back at once and times the acknowledge against
       the write-back edge that the strobe's ``cnv_valid`` gives.
   * - DR-7 The window registers do not fit near a narrow row of window
       pins
     - high
     - Window pins spread along the north edge in lane order above the half
       column that uses them, with the port registers in a north band, now
       143 um deep
     - ``scripts/check_floorplan.py`` checks the pin side and the window pin
       order on the placed and the routed partition, and passed in build E2.
       Flat timing of build E2 passed in all four contexts
       (runs/route4.rst), and runs/rebudget.rst gives the top's share of
       each window bus in its worst context.
   * - DR-8 The logic columns are too dense to route once the tree and the
       SRAM hold cells are added
     - medium
     - Adder tree and accumulator in the north band, each SRAM's sum above
       its own half column. Half columns held to about 55% before the clock
       tree.
     - At commit e06b4a0 the place stage reported 55.6, 56.0 and 55.1% in
       the half columns and 44.2% in the band (runs/place12.rst).
       ``make signoff`` runs ``scripts/check_floorplan.py`` on the placed
       partition, where it holds both logic columns (between S0 and S1, and
       east of S2) to 60%, and on the routed partition, where it skips that
       limit with a note once it finds a clock-tree buffer (an instance
       named ``clkbuf_*``). Both passed in build E2. No check holds the
       routed columns to a limit, and no record gives their density. In
       build E2 global route left 69 overflowing cells over the SRAM pair,
       and the partition routed with no violation and passed its sign-off
       DRC (runs/route4.rst).

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 9 35 34

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R2-1 An asynchronous core reset assertion can write a wrong SRAM
       address
     - high
     - ``core_rst_n`` is synchronized by two flops without reset in each level,
       and no core-domain register has an asynchronous reset. A write is
       issued whole or not at all.
     - Bench runs ``core_reset`` and ``min_resets`` pass.
   * - R2-2 The binary point of the estimate and the cleaned sample is
       undefined
     - medium
     - Fixed in the specification. The estimate carries 10 fraction bits per
       receive LSB and the cleaned sample two, with the rounding and the step
       shift stated.
     - Bench runs ``workload`` (bit-exact against the reference model's
       vectors), ``taps`` (rounding at half an LSB) and ``adapt`` (small
       cleaned samples, step changes) pass.
   * - R2-3 A balanced clock tree takes its insertion delay out of the
       converter output budget
     - high
     - No change in the design. The budget counts from the mean clock arrival
       at the converter registers, so the insertion delay is outside it. The
       registers sit on one short branch at the west end, and chip integration
       aligns the converter back end's clock to them.
     - The top's sign-off run of build E2 passed its ``clocks`` check, which
       holds the registers at the ports near their mean clock arrival, and
       flat timing of build E2 passed in every mode and corner
       (runs/route4.rst). No record gives the converter registers' own
       insertion delay or spread as a figure.
   * - R2-4 A partition that leaves reset one cycle after the top disagrees
       with it on the slot parity
     - high
     - The top sends its slot parity to every partition as the registered
       input ``seq_slot``.
     - ``make reset-offset`` passes (runs/reset_offset.rst). A second copy
       of the top, with one partition released an edge after the top (each
       in turn) or an edge before it (``u_leg0``), matches the first on
       every output through two core resets in mid-traffic. ``make
       reset-offset-bad``, with a partition on its own parity, fails as it
       must.
   * - R2-5 After a core reset, the acknowledge of a repeated access answers
       the next request
     - medium
     - A one-bit request tag is returned with the acknowledge, and the
       register side accepts an acknowledge only for the request that is
       high, after it has seen the acknowledge low, and only on an edge where
       ``reg_req`` itself is high. The registered request is one edge old, so
       without that last condition a repeated acknowledge was taken on the
       edge that first sampled ``reg_req`` low and answered the next request.
       The held fields load only on the edge that raises a request, so a
       register reset in the first cycle of a request cannot let the bus into
       them while the core copies them. The register side collects low
       samples of ``reg_req`` during its own reset, so a request in the first
       cycle after the release is served.
     - Bench run ``handshake`` passes, with a core reset while ``reg_ack`` is
       high and a new request 1 to 4 cycles later. Bench run ``stale_ack``
       ends with 90 sequences whose request is held 3 to 11 cycles past its
       acknowledge through a core reset and then followed at once by the next
       request, and bench run ``reg_reset`` ends with 28 writes withdrawn by
       ``reg_rst_n`` in their first cycle with other fields on the bus. Both
       failed on the bridge of commit 22d325c and pass on that of commit
       40146c4 (runs/reg_bridge_faults.rst). Bench run ``reg_reset`` also
       passes with a request in the first cycle after the release.

Faults found in the flow
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 9 35 34

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F-1 Global placement takes the pins of a turned SRAM at their unturned
       position and drags the lane logic of S1 and S2 across the other SRAMs.
       Their SRAM nets then cross on Metal5, and a global-route probe after
       placement reported an overflow of 7,968.
     - high
     - Cells on a net of one SRAM are held level with its pin through global
       placement, and the adder tree's registers above their half columns.
       Each SRAM faces a half column of about 180 um.
     - The global-route probe (``make congestion``) reported an overflow of
       78 at commit e06b4a0 (runs/place12.rst). The overflow that is left
       lies over S1 and S2, where the supply stacks to the SRAMs' Metal4 bars
       take the router's Metal5 capacity (runs/route1.rst). In build E2
       global route left 69 overflowing cells, and detailed routing
       converged to no violation (runs/route4.rst).
   * - F-2 Buffers added by placement and repair had unconnected supply pins
     - high
     - ``global_connect`` at the end of the place stage of both levels
     - ``scripts/check_placed.tcl`` holds every supply pin to a supply net on
       the placed partition in CI. Both levels have been placed again since
       the fix, and in build E2 the sign-off ``grid`` check, which holds every
       supply pin to a supply net, passed at both levels
       (runs/route4.rst).
   * - F-3 After a core reset, a short acknowledge of an access that the core
       repeated can still be crossing into ``reg_clk`` when the core answers
       the next request. The register side read the tag unsynchronized, so
       it already showed the next request's tag, and ``reg_ack`` rose on the
       old acknowledge, fell with the request high and rose again.
     - high
     - The tag crosses through its own synchronizer beside the acknowledge's
       (``u_ack_tag_sync`` in ``ec_reg_bridge``), so an acknowledge is matched
       with the tag of the same sample. The two synchronizers can still
       take the change on different edges, since the acknowledge and the
       tag have separate paths under the 7.27 ns crossing bound, and a
       formal run with that skew showed ``reg_ack`` for a request that the
       core had not finished. The tag is therefore compared only on the
       second sample of a high acknowledge (``ack_seen``), one
       ``reg_clk`` cycle after the first, when its synchronizer holds the
       new value.
     - Bench run ``stale_ack`` sweeps the core reset's release and the core
       phase over 108 sequences. It failed on the RTL before the fix and
       passes after it (runs/stale_ack.rst). The fault was found from a
       formal counterexample to the written argument for a mutant survivor
       (runs/mutant_proofs.rst). The skew case of the first fix was found by
       the same formal harness with timed clock edges and a late tag, and
       shown in simulation with delays on the crossing nets, which the bench
       cannot apply. The delayed simulation passes at every setting that
       failed before (runs/mutant_proofs.rst). With the bridge of commit
       40146c4, which also takes an acknowledge only while ``reg_req`` is
       high (R2-5), the bench's 90 held-request sequences at the end of
       ``stale_ack`` pass, and the formal check ``reg_answer_spaced`` is
       proved where register resets are at least three ``reg_clk`` samples
       apart. With the bridge of commit 614bdf4 and register resets spaced as
       the interface requires, ``reg_answer`` is proved (F-4).
   * - F-4 Two faults of the register bridge after register resets. On the
       first ``reg_clk`` edge of a register reset, ``request`` was already
       cleared and ``armed`` still set, so the held fields loaded the bus of
       a request that the host still held after its acknowledge, and a core
       leaving its own reset could execute that access with the new fields.
       A second register reset before the third ``reg_clk`` edge after the
       first one's release left ``armed`` with its old samples, so a request
       held through it was passed on without ``reg_req`` seen low.
     - high
     - The fields load only on an edge where ``request_next`` rises against
       its copy from the edge before (``request_last``), which no reset
       clears, so an edge of a reset never loads the bus of a request that
       was already up. The second fault is excluded by the interface rather
       than mended: ``reg_rst_n`` must stay released across three rising
       ``reg_clk`` edges between resets (Resets table of doc/interface.rst).
     - Run ``reg_reset`` ends with 104 sequences that cut a held read by a
       core reset and assert ``reg_rst_n`` 0 to 3 core cycles after its
       release, just before a ``reg_clk`` edge, with the bus carrying a
       write and every control register read back after each. 62 fail on
       the bridge of commit e3f7f8b and none on that of 614bdf4. Twelve
       further sequences assert a second reset at the shortest spacing with
       the request held, and fail on any ``reg_ack`` before ``reg_req``
       falls. A bench monitor fails any closer reset. Eight sequences at
       the end of ``stale_ack`` repeat a write cut by a core reset while the
       bus carries another write, which fails a held address that follows
       the bus. The formal checks
       ``reg_answer``, ``reg_answer_modes``, ``reg_answer_aligned`` and
       ``reg_fields`` assume that spacing, and ``reg_answer_close`` and
       ``reg_fields_close`` show the fault without it (runs/mutant_proofs.rst,
       runs/reg_bridge_faults.rst).
   * - F-5 The first edge of a register reset was decided by two registers
       that both sampled the asynchronously asserted ``rst_n``:
       ``reset_held`` and ``armed``. Where the reset fell so close to a
       ``reg_clk`` edge that ``reset_held`` took it and ``armed`` did not,
       ``armed`` was not cleared for that reset, and a request held through
       it was passed on after the reset without ``reg_req`` seen low.
       ``request_last`` and the field load enable also took ``rst_n`` as
       data.
     - medium
     - Only the first stage of the synchronizer ``u_reset_seen_sync``
       samples ``rst_n`` as data. ``armed`` is cleared on the first edge
       that finds its output high, requests are held back while it is high,
       and ``request_last`` and the field load enable follow
       ``request_next`` alone (commit 71d1956). The first stage is a
       synchronizer stage for the flow, the floorplan check and the MTBF
       estimate.
     - ``make reset-sweep`` simulates the bridge's netlist with the kit's
       slow and fast cell delays and asserts ``reg_rst_n`` at 801 offsets
       from 3 ns before to 1 ns after a ``reg_clk`` edge, with a request
       held through the reset and, as a control, one raised after it. No
       request passes on the mended bridge. ``make reset-sweep-bad`` runs it
       on the bridge of commit b182e01, where a request passes at 54 offsets
       (slow cells) and 24 (fast cells), and must fail. Both run in ``make
       ci``. The formal register port checks let every register see a reset
       on one edge, which now covers the case, since one register samples
       it. On the mended bridge they give their expected results, with
       ``reg_answer_modes`` and ``reg_fields`` proved where resets are spaced
       as the interface requires (runs/reg_bridge_faults.rst,
       runs/mutant_proofs.rst).
