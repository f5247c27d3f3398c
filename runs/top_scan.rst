Top scan chains stitched
========================

Run: the top placement stage's commands with ``flow/mythen_ec/scan.tcl``
sourced right after global placement, on a copy of the top floorplan database
of commit 15415dc, two threads. Parasitics are estimated from placement, and
the partitions are seen through their timing views, so timing figures are
estimates.

The script traces each scan flip-flop's clock pin back to its port, through the
history clock gate, and finds 2,272 flip-flops on ``core_clk`` (1,120 of them
behind the gate) and 87 on ``reg_clk``. The ``core_clk`` flip-flops are cut
into eight upright strips of equal count, one for each of chains 0 to 7, and
each strip is ordered in bands from the north edge, where the ``scan_in`` pins
are, down to the partitions' pins. A chain then enters each partition from
``u_leg0`` to ``u_leg3`` through a lockup latch placed in the first strip row
above that partition's ``scan_in`` pin, and leaves ``u_leg3`` through its
output buffer. The 87 ``reg_clk`` flip-flops form chain 8, which takes the
place of the tie cell on ``scan_out[8]``.

::

   scan: 2272 flip-flops on core_clk, 87 on reg_clk
   scan: chain 0: scan_in[0], 283 flip-flops from g_leg\[3\].u_subtract.rx\[0\]$_DFF_P_
     to g_leg\[0\].u_subtract.rx_sample\[1\]$_DFFE_PP_, scan_lockup_u_leg0_0, u_leg0,
     scan_lockup_u_leg1_0, u_leg1, scan_lockup_u_leg2_0, u_leg2, scan_lockup_u_leg3_0,
     u_leg3, scan_out[0]
   scan: chain 8: scan_in[8], 87 flip-flops from held_wdata\[24\]$_DFFE_PN_
     to reg_rdata\[19\]$_DFFE_PN0P_, scan_out[8]
   scan: chain 8 holds u_reg_bridge.u_reset_sync.stage1$_DFF_PN0_ at 23 and its second stage at 24
   3_place: slow corner WNS 0.081 ns, TNS 0.000 ns

``scripts/check_floorplan.py`` traces every chain through the netlist of the
stitched database and passes all 27 checks. Chains 0 to 7 hold 283 to 285 top
flip-flops each, then a latch and a partition four times. Every scan
flip-flop is on exactly one chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without stitching
     - Stitched
   * - Slow-corner WNS, TNS after detailed placement
     - +0.278 ns, 0
     - +0.081 ns, 0
   * - Design area, partitions included
     - 3,142,176 um2
     - 3,146,375 um2
   * - Cells added by the script
     - none
     - 32 latches, 4 tie cells, 338 scan enable buffers, 1 port buffer on each of ``scan_in[8]`` and ``scan_out[8]``
   * - Slew, capacitance and fanout violators after repair
     - not measured
     - 0
   * - Floorplan check, chains
     - 10 failed
     - passed
   * - Placed-design check
     - 8 unconstrained endpoints
     - passed, with the partition views read (see below)

The WNS drop is one buffer. The stitching adds a scan load to each flip-flop's
output, and ``g_leg[0].u_control.rst_n`` already drove eight loads, so
``repair_design`` splits its net with a ``sg13g2_buf_1`` that adds 0.20 ns to
the synchronous reset path into the history. That path was already the worst
one, through 14 buffers in series.

The scan wires add up to 96.5 mm of pin-to-pin distance. The longest runs
are from the end of a strip to its latch at ``u_leg0`` (1.84 mm on chain 7) and
from a ``scan_in`` buffer to the first flip-flop of its strip (1.44 mm on
chain 0). Each latch lies within 21.3 um of its partition pin after
legalisation.

In shift mode with ideal clocks, the path from a lockup latch into a
partition's first flip-flop holds with 20.25 ns of slack, half the shift
period, and no shift path fails setup or hold (worst hold slack 0.09 ns).

Placed-design check on the top
------------------------------

``scripts/check_placed.tcl`` reported ``scan_out[0]`` to ``scan_out[7]`` as
unconstrained endpoints on the top. The partition's views are not the cause:
``mythen_leg_slow.lib`` has a ``rising_edge`` arc from ``core_clk`` to every
``scan_out`` pin. The check read its Liberty through ``read_libraries``, which
loaded only the kit's cells, so each partition was a black box with no arcs.
The eight scan outputs are the only top outputs that a partition alone drives,
so they were the only endpoints that this left open.

::

   diag: partition views read 0, mythen_leg liberty cell missing
   diag: unconstrained scan_out endpoints 8
   diag: partition views read 1, mythen_leg liberty cell found
   diag: unconstrained scan_out endpoints 0
   scan_out[0] (output)                    2.35    1.21    1.14 (MET)

With ``read_libraries`` reading the partition's views wherever the block's
setup names them, the check passes on the unstitched and on the stitched
database. Before that change it counted 32 unconstrained endpoints on the
stitched one, the eight outputs and the data inputs of the 24 latches in
front of ``u_leg1`` to ``u_leg3``.

Open
----

Chain 8 cannot shift as built. 36 ``reg_clk`` flip-flops take their
asynchronous reset from ``u_reg_bridge.rst_n``, the second stage of the
register-domain reset synchronizer, which is itself on chain 8. Every 0 that
is shifted through it clears those flip-flops. The RTL must hold that reset
inactive while ``test_mode`` is 1. The partitions and the core domain have no
such reset.

Not run: clock tree, routing and a shift simulation. The latches' clock pins
stay on the ``core_clk`` port net until the clock tree is built.

Later runs: commit d867194 holds the register-domain reset inactive while
``test_mode`` is 1, and the shift simulation of the routed top then passed
every chain, chain 8 included (runs/scan_sim.rst).
