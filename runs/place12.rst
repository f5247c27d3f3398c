Both levels at 12 lanes, placed
===============================

Runs: ``make BLOCK=mythen_leg place congestion``, ``make views top-place`` at
commit e06b4a0 with the global_connect fix of the same commit, four threads.
Parasitics are estimated from placement. The top sees each partition through
the timing views written from the placed partition, so its figures are
estimates too.

The first 12-lane placement overflowed global routing by 7,968. Tracing the
read-enable gate of each SRAM showed the cause: global placement pulls the
cells on a turned SRAM's pins towards where the pin would be on the unturned
macro. The gate of S1's A_REN, whose pin is at x 443, y 394 um, was placed at
x 746, y 49 um, past both SRAMs, and the lane logic followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Global-route overflow
   * - First 12-lane placement
     - 7,968
   * - Cells on a net of one SRAM held level with its pin during global placement
     - 258
   * - Adder-tree registers held in the band above their half column
     - 91
   * - Final outline, 769.44 x 937.44 um
     - 78

The remaining overflow (Metal3 12, Metal4 26, Metal5 40) lies on two columns
of routing cells over S1 and S2 that the router reports without capacity. Its
cause was not found. Synthesis also merges the three SRAMs' address registers
into one set, whose nets then run from S0 to S2.

.. list-table::
   :header-rows: 1

   * - Figure
     - mythen_leg
     - mythen_ec
   * - Outline
     - 769.44 x 937.44 um
     - 3192.00 x 1277.64 um (2.50:1)
   * - Utilization
     - 53.3% core, half columns 55.6, 56.0 and 55.1%, band 44.2%
     - 25.0% of the strip's rows
   * - Slow-corner WNS, TNS after global placement
     - +0.712 ns, 0
     - -1.244 ns, -18.794 ns
   * - Slow-corner WNS, TNS after detailed placement
     - +0.542 ns, 0
     - -0.102 ns, -0.104 ns
   * - Worst path
     - ``coef_rdata[9]`` output register
     - ``u_reg_core.coef_leg[0]`` to ``rdata[30]``

The top's global placement first diverged (GPL-0305) after inflating cells by
136%, so its inflation is capped at 1.5.

``scripts/check_placed.tcl`` passes on the partition. On the top it fails on
eight unconstrained endpoints, ``scan_out[0]`` to ``scan_out[7]``, because the
partition's views carry no arcs to its scan outputs until the chains are
stitched. Not run: hold, clock tree, detailed routing.

After the partition's scan chains were stitched (commit 2bed2f0, same flow
otherwise), the partition placed at +0.491 ns WNS and 53.8% utilization with
a global-route overflow of 98, and the top, with views written from that
partition, at +0.278 ns WNS and 25.1% of its rows. The top's placed-design
check still fails on ``scan_out[0]`` to ``scan_out[7]`` as unconstrained
endpoints, whose cause was not found here. runs/top_scan.rst found and
removed it.
