First passes to GDS at both levels
==================================

Two passes. The first built the partition at commit 29f9f15 and the top from
the same commit with its route limit lowered to 16 iterations (committed with
the second pass), and ran ``signoff run`` on both. The second, at commit
9f5b0c1 for the partition and abe5ae6 for the top (its scan nets renamed), changed what
the first pass's sign-off runs pointed at, rebuilt the partition from its
floorplan and the top from synthesis, and ran ``signoff run`` again. All
runs used seven threads (``NUM_THREADS`` 7, the Makefile's default) and
``signoff run -j 6`` or ``-j 8``. Flow figures are from the stage logs,
sign-off figures from the sign-off runs' reports. Nothing here is signed off.

Pass 1
------

Partition ``mythen_leg``
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Violations
     - Cell area (um2), utilization
   * - 3_place (estimate)
     - +0.494
     - 0
     - -
     - -
     - -
     - 292,073, 53.8%
   * - 4_cts (estimate)
     - +0.432
     - 0
     - +0.061 / +0.050
     - -
     - -
     - 313,048, 57.7%
   * - 5_1_grt before repair
     - -0.848
     - -5.360
     - -0.157 / -0.133
     - -
     - -
     - -
   * - 5_1_grt after repair
     - -0.626
     - -1.609
     - +0.095 / +0.053
     - 59
     - -
     - 313,585, 57.8%
   * - 5_route
     - -
     - -
     - -
     - -
     - 0 (router), 0 antenna
     - -
   * - Sign-off, extracted
     - -1.189 (10 endpoints)
     - -4.765
     - +0.147 / +0.046
     - -
     - 1,194 DRC markers (NW.b1)
     - 314,461

The register clock arrived between 1.436 and 1.782 ns at the slow corner
after the tree (mean 1.604 ns, estimate), and the three SRAM clock pins
0.28 to 0.29 ns ahead of the mean, against the planned 0.4 ns
(``cts(sram_lead)``): the nearest tree net was that far from the target.

Global-route overflow over the SRAM pair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The router reported every overflowing cell over S1 and S2 (x 443 to 573 um)
with no capacity at all::

    violation type: Horizontal congestion
        srcs: net:net4700
        comment: capacity:0 usage:1 overflow:1
        bbox = (482.4000, 194.4000) - (489.6000, 201.6000) on Layer -

The SRAM abstract obstructs Metal1 to Metal4 only, so Metal5 should carry
horizontal wires over it. Global routes of the clock-tree database with parts
of the supply grid removed, each in a session of its own, found the cause:

.. list-table::
   :header-rows: 1

   * - Probe (4_cts database, supply shapes removed before routing)
     - Metal5 overflow
     - Total overflow
   * - None removed
     - 36
     - 56
   * - Both supply nets' special wires
     - 0
     - 0
   * - TopMetal1 straps only (stacks kept)
     - 42
     - 42
   * - The 1,632 stacks from TopMetal1 to the SRAMs' Metal4 bars
     - 0
     - 0
   * - Half of those stacks, every other strap
     - 30
     - 57
   * - Half of those stacks, every other bar
     - 22
     - 22
   * - All but the 180 stacks above y = 700 um
     - 0
     - 0
   * - All but the 136 stacks of one strap
     - 5
     - 6

The stacks that join the TopMetal1 straps to the turned SRAMs' Metal4 supply
bars, one every 11.24 um along each strap with a 2.2 x 2.81 um pad on
Metal5, take the router's whole Metal5 capacity in the routing cells that
they touch. The SRAMs need those stacks, so the overflow stays for now. A
grid that reaches the bars with fewer or smaller stacks is an open item.

Detailed routing started with 59 overflowing cells, against the rule of
starting it with none, since the only overflow lay in cells of one wire each
over the SRAMs. The router converged:

.. list-table::
   :header-rows: 1

   * - Round
     - Iterations
     - Violations after iteration 0
     - Violations at the end
     - Antenna check after it
   * - Routing
     - 11
     - 4,630
     - 0
     - 67 nets, 95 pins; 151 diodes
   * - Antenna round 1
     - 24
     - 1,998
     - 0
     - 4 nets, 6 pins; 10 diodes
   * - Antenna round 2
     - 9
     - 175
     - 0
     - 0

Detailed routing with both antenna rounds took 22 minutes on seven threads.

Timing at sign-off
^^^^^^^^^^^^^^^^^^

The worst path runs from ``coef_req_q`` through the coefficient read-data
select to ``coef_rdata[13]``. Two gates drive long routed nets: ``_33675_``
(``sg13g2_nor2_2``) 270 fF with a 1.74 ns slew, and ``_33842_``
(``sg13g2_a22oi_1``) 135 fF with 2.09 ns of delay. Global route had them at
206 fF and -0.626 ns. Ten endpoints miss, all in that select. Four pins break
the 2.507 ns slew limit at the slow corner (worst 2.933 ns at
``gen_sram[0].sram_address[1]``), and one clock pin breaks the 150 ps clock
slew limit at the typical corner (222 ps at
``gen_lane[8].u_multiplier.sample[3]``). Hold is met at every corner
(+0.046 ns at the fast corner).

The final stage's own report read hold -0.156 ns at the slow corner on the
SRAM address pins, where sign-off read +0.147 ns on the same routed database.
The final stage extracts once with one process corner for both timing
corners; sign-off's figure is the one that counts, and the final stage's hold
figure is not used.

The SRAM pair's DRC markers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

All 1,194 markers of rule NW.b1 ("Min. PWell width between NWell regions
(different net) is 1.8 um") lie between x 480 and 510 um, at the 0.44 um gap
between S1 and S2, which stand back to back. The floorplan's
``floorplan(sram_gap)`` of 0.48 um is too small; a gap of at least 1.8 um is
needed.

Routed timing ECO (failed)
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco`` (``flow/lib/eco.tcl``) was written to repair the final stage's
hold figure on the routed database. Its first run stopped in the router's
first iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(443.52, 44.98) end=(441.6, 47.04), layer Metal2 on net net5044

on nets to SRAM and block pins whose wires the repair had not touched. With
the wires of all 1,158 such nets removed as well, the second run began at
131,470 violations, stayed at 130,044 after three iterations and stopped with
``[ERROR DRT-0206] checkConnectivity error``. Since sign-off found hold met,
the stage was taken out of the build; the cause of the violations was not
found then. runs/eco.rst gives the cause and the repaired stage.

Top level ``mythen_ec``
~~~~~~~~~~~~~~~~~~~~~~~

The top was built with the partition's views from its routed database. Two
tool problems stopped it on the way and were fixed in the flow:

* The detailed router found no access point for the first signal pin of the
  partition's abstract, in every context::

      [ERROR DRT-0073] No access point for u_leg0/scan_out[0] (mythen_leg).

  A scratch design with one partition instance and nothing else gave the same
  error, and with the pins reordered it named the new first pin, so neither
  the top's cells nor its grid were the cause. With the bloated Metal4
  obstruction cut back to leave each pin's track free above the pins' lower
  edge (``open_pin_columns`` in ``flow/lib/views.tcl``), all pins had access.
* KLayout 0.30's ``CellMapping`` has no ``create_missing_mapping``; the GDS
  merge now reads the partition's layout by cell name.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Router violations
   * - 3_place (estimate)
     - +0.327
     - -
     - -
     - -
   * - 4_cts (estimate)
     - +0.148
     - +0.208 / +0.051
     - -
     - -
   * - 5_1_grt before repair
     - -0.073
     - -0.060 / -0.087
     - -
     - -
   * - 5_1_grt after repair
     - +0.414
     - +0.190 / +0.052
     - 4
     - -
   * - 5_route, 64 iterations (stopped at 53)
     - -
     - -
     - -
     - 3 from iteration 7 on
   * - 5_route, 16 iterations, two antenna rounds (79 diodes)
     - -
     - -
     - -
     - 6

All six remaining violations were Metal4 spacing between ``core_clk`` and
the two north-edge pins beside it (``reg_addr[11]``, ``reg_wdata[13]``),
which the pin placer had put against the clock pin::

    violation type: Metal Spacing
        srcs: net:core_clk net:reg_wdata[13]
        bbox = (1596.1000, 1276.7000) - (1596.3800, 1277.6400) on Layer Metal4

The route stage fails on any violation, so the top's final stage and GDS were
made by running ``make top-gds`` again on the saved routed database. The top's
sign-off run was stopped during its DRC, once the second pass had started.
Its other checks had reported: setup met at every corner (one ``slack``
item open), 303 pins over the slew limit at the slow corner, worst 3.098 ns
at the partition-edge diodes, and 200 pins over the 600 fF capacitance
limit, worst 930 fF on ``u_window.win_filter[20]``, which drives all four
partitions. ``rtl``, ``equiv``, ``structure`` and ``crossings`` could not read
the top's netlist: the scan stitching had given each lockup latch and its
output net the same name, and so did the tie cells (``make scan-sim-top``
stopped on the same clash in Icarus). ``flow/mythen_ec/scan.tcl`` now names
those nets with ``_q`` and ``_hi``.

Pass 2
------

Changes, each from a pass-1 report:

* ``floorplan(sram_gap)`` 0.48 to 2.40 um, for the NW.b1 markers.
* At global route, ``repair_design -slew_margin 30 -cap_margin 30`` and
  ``repair_timing -setup_margin 0.5`` (``grt(...)``), for the 0.56 ns by which
  the routed worst path came out slower than at global route, and the slew
  misses at both levels.
* At the top, no pin within 3 um of ``core_clk``, and the net names above.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Violations
     - Cell area (um2), utilization
   * - 3_place (estimate)
     - +0.625
     - -
     - -
     - -
     - 292,082, 54.0%
   * - 4_cts (estimate)
     - +0.577
     - +0.086 / +0.050
     - -
     - -
     - 312,583, 57.7%
   * - 5_1_grt after repair
     - +0.526
     - +0.108 / +0.052
     - 44
     - -
     - 313,579, 57.9%
   * - 5_route
     - -
     - -
     - -
     - 0 (router), 0 antenna after three rounds (151, 12 and 3 diodes)
     - -
   * - Sign-off, extracted
     - +0.281
     - +0.085 / +0.030
     - -
     - 0 DRC markers
     - 314,483

The partition's sign-off run at this pass fails only ``clocks`` (one clock
pin at 239 ps against 150 ps at the typical corner,
``gen_lane[9].u_multiplier.lower[4]``) and, before its figures were
committed, ``record``. That flip-flop hangs on a net of the tree's sixth
level, ``clknet_6_31__leaf_core_clk_regs``, whose driver stands at x 427 um,
west of the SRAM pair, and whose other loads are three leaf buffers east of
it, at x 699 to 749 um: the net crosses S1 and S2. Static IR drop is 0.069% on VDD and 0.067% on VSS, fed
at the partition's TopMetal1 pins; power 21.18 mW on the workload at the
typical corner; wire length 956,003 um.

Top level
~~~~~~~~~

The top was rebuilt from synthesis with the second pass's partition views
(slow-corner insertion delay 1.099 ns, mean register arrival).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - Router violations
   * - 3_place (estimate)
     - +0.214
     - -
     - -
     - -
   * - 4_cts (estimate)
     - +0.051
     - +0.235 / +0.050
     - -
     - -
   * - 5_1_grt before repair
     - +0.446
     - +0.136 / +0.018
     - -
     - -
   * - 5_1_grt after repair
     - +0.326
     - +0.195 / +0.051
     - 2 cells in the congestion report, 0 in the router's final summary
     - -
   * - 5_route
     - -
     - -
     - -
     - 0, after 5 iterations and two antenna rounds (90 and 1 diodes)
   * - Sign-off, extracted
     - -1.132 (17 endpoints)
     - met at every corner
     - -
     - 4 shorts
   * - Flat timing (runs/flat_timing.rst)
     - -1.132
     - -0.021 (fast), on ``cnv_clean0`` outputs
     - -
     - -

The tree reached the registers of the strip at 2.13 to 2.38 ns at the slow
corner (mean 2.193 ns) and the four partition clock pins at 1.044 to
1.178 ns, against the planned 1.094 ns (mean less the partition's insertion
delay): the nearest tree nets were up to 0.097 ns from the target.
``partition_diodes.tcl`` placed 1,224 diodes at partition inputs and 246 at
gates that partitions drive.

The top's sign-off run (``signoff run signoff/mythen_ec.toml -j 8
--record``) reported, besides the pending rows' misses:

* Setup -1.132 ns at the slow corner on 17 endpoints, from the partitions'
  ``estimate`` outputs through the echo subtraction to ``cnv_clean*``.
* 150 pins over the slew limit and 158 over the capacitance limit at the slow
  corner. The window registers each drive one pin on all four partitions
  across the die, 1,059 fF at worst on ``u_window.win_filter[19]``; repair at
  global route with 30% margin did not split them.
* Four shorts of VSS with north-edge pins on Metal4 at y 1277.592 um (x 1525
  to 1602 um), and the one short that LVS sees from them. The pins lie where
  the strip's top row has supply shapes.
* ``equiv`` and ``rtl``: the 32 lockup latches have no partner in the
  synthesised netlist or the RTL, so the partitions' ``scan_in`` pins differ.
* ``crossings``: 113 crossings unlisted, since the routed netlist names the
  register-port registers without their module prefix (``ack``, ``request``,
  ``held_addr``). With the entries renamed and ``core_rst_n`` split between
  the top's synchronizer and the partitions' pins, ``signoff run
  signoff/mythen_ec.toml --only crossings`` passes; the full run was not
  repeated.

The top's DRC deck (the kit's rules, run flat on the assembled GDS) had not
finished when this record was committed: seven of its eight parts were done
within 17 minutes, and the eighth (``extra4.drc``) was still running after 75
minutes, so the run wrote no report and gave no verdict. The finished parts'
marker files hold three markers: two of M4.b (Metal4 spacing) at the north
edge pins at x 1524.6 and 1602.1 um, where the shorts are, and one of M3.d at
(644.55, 950.78) um, 1.6 um below u_leg0's north edge. These were read from
the parts' ``.lyrdb`` files, not from a sign-off verdict. Its IR check had finished: worst static drop 11.5 mV on
VDD (0.96% of 1.2 V) and 2.93 mV on VSS, at 97.9 mW in all, from
``ir/VDD.log`` and ``ir/VSS.log`` of the run. With the partition's 0.069%
that adds to 1.03% on VDD against the 3% limit; ``make ir-sum``, which reads
both runs' reports, has not run.

Scan and reset simulation of the routed netlists (``make scan-sim-leg
reset-x-leg scan-sim-top reset-x-top``) are in runs/scan_sim.rst.
