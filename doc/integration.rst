Integration notes
=================

MYTHEN-EC is delivered as one hard block, ``mythen_ec``, of 3192.00 x
1277.64 um, in which the hardened partition ``mythen_leg`` is placed four
times. The converter interface is on the west edge, the register port and the
clock, reset and test pins are on the north edge, and power is fed at the west
and east ends. The sizes below are those of the Design plan
(``doc/plan.rst``) under Floorplan, and the port timing is that of the
Interface document (``doc/interface.rst``).

Partition placement
-------------------

``mythen_leg`` has an outline of 769.44 x 937.44 um. Its width is a whole
number of the 0.48 um site pitch and of both vertical routing pitches that the
kit's files use, so a mirrored copy keeps its pins on the top's tracks. Place
the four copies in a row on the south edge, with their origins on a 3.36 um
grid.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 18 26

   * - Instance
     - Origin (um)
     - Orientation
     - ``core_clk`` pin x (um)
     - Note
   * - ``u_leg0``
     - 16.80, 15.12
     - N
     - 545.8
     - West end, nearest the converter pins
   * - ``u_leg1``
     - 813.12, 15.12
     - N
     - 1342.1
     -
   * - ``u_leg2``
     - 1609.44, 15.12
     - FN
     - 1849.9
     - Mirrored about the vertical axis
   * - ``u_leg3``
     - 2405.76, 15.12
     - FN
     - 2646.2
     - Mirrored about the vertical axis

The origin is the lower-left corner of the placed outline, as in DEF. The
channels between the copies are 26.88 um wide and hold no cells. Every
partition pin is on its north edge, and the partition's abstract blocks every
layer up to TopMetal1, so the top routes its signals in the strip above the
partitions and in the channels. The strip is 325.08 um high. Its first row,
right above the partitions, holds no cells, so that the router reaches the
partition pins freely, and its rows end 3.78 um below the north edge, so that
no supply shape of the block comes near the north pins.

The partition's ``core_clk`` pin is not at the middle of its edge. It lies in
the pin group above the partition's middle SRAMs, at about x = 529 um from the
partition's west edge, and mirroring turns it about the partition's centre
line. The four pins therefore stand symmetric about the middle of the block,
254 um from it for ``u_leg1`` and ``u_leg2`` and 1050 um for ``u_leg0`` and
``u_leg3``.

Partition port budgets
----------------------

Every data and scan port of ``mythen_leg`` has an input or output delay that
counts from the mean clock arrival at the partition's port registers. The
first budget gave the top 4.36 ns on each of these ports in ``func`` and
16.0 ns in ``shift``, with a ``-min`` of 0. The budgets were then moved once,
from flat timing of build Z in all four contexts. For each port the top's
share is taken from its worst context and the partition's limit from its own
sign-off run, and the slack between the two is split evenly.
runs/rebudget.rst gives each port's budget before and after, and the context
that moved it.

The table gives the final budgets in ns. They stand in
``constraints/mythen_leg/func.sdc`` and ``shift.sdc``. Every bus whose budget
moved has its own ``[[timing.port]]`` entry in ``signoff/mythen_leg.toml`` in
both modes, so the partition's sign-off run holds the constraints to them.
Apart from ``core_rst_n``, the ``-min`` budgets are the same in ``shift`` as
in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Bus
     - Direction
     - ``func`` -max
     - ``func`` -min
     - ``shift`` -max
   * - ``win_filter``
     - input
     - 4.20
     - 0.00
     - 20.57
   * - ``win_update``
     - input
     - 4.59
     - 0.00
     - 20.95
   * - ``seq_slot``
     - input
     - 4.25
     - 0.00
     - 20.61
   * - ``seq_start``
     - input
     - 4.29
     - 0.00
     - 20.66
   * - ``seq_phase``
     - input
     - 4.27
     - 0.00
     - 20.64
   * - ``upd_enable``
     - input
     - 3.83
     - 0.00
     - 20.20
   * - ``upd_sign``
     - input
     - 4.08
     - 0.00
     - 20.44
   * - ``upd_step``
     - input
     - 3.85
     - 0.00
     - 20.21
   * - ``coef_req``
     - input
     - 3.58
     - 0.00
     - 19.95
   * - ``coef_write``
     - input
     - 4.12
     - 0.00
     - 20.49
   * - ``coef_addr``
     - input
     - 4.36
     - 0.00
     - 20.72
   * - ``coef_wdata``
     - input
     - 4.18
     - 0.00
     - 20.54
   * - ``coef_ack``
     - output
     - 5.06
     - 0.00
     - 21.43
   * - ``coef_rdata``
     - output
     - 4.82
     - 0.00
     - 21.18
   * - ``echo_est``
     - output
     - 3.98
     - -0.01
     - 20.34
   * - ``echo_valid``
     - output
     - 5.18
     - 0.00
     - 21.54
   * - ``scan_in``
     - input
     - 5.06
     - 0.00
     - 29.61
   * - ``scan_out``
     - output
     - 5.71
     - 0.00
     - 29.77
   * - ``scan_en``, ``test_mode``
     - input
     - 4.36
     - 0.00
     - 16.0
   * - ``core_rst_n``
     - input
     - 2.91 (bound)
     - none
     - 28.26

The negative ``-min`` on ``echo_est`` means that the estimate must stay stable
for 0.01 ns after the partition's clock edge, which the top needs at
``u_leg3``. In ``shift`` the top's share of a chain path includes half a shift
cycle through the lockup latch at the partition boundary, which is why
``scan_in`` and ``scan_out`` carry the largest budgets. ``scan_en`` and
``test_mode`` are held by case analysis and keep the first budget. In
``func``, ``core_rst_n`` enters the partition's reset synchronizer, so it is
bounded by ``set_max_delay`` and has no hold check. In ``shift`` it is timed
as a port, and the top takes 17.40 ns to ``u_leg0``, more than the first
budget of 16 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What you must provide
   * - ``core_clk``
     - The core clock at the middle of the north edge (x = 1596.00 um). It
       must run whenever ``core_rst_n`` is asserted, because the core domain
       enters reset on a clock edge.
   * - ``reg_clk``
     - The register clock, asynchronous to ``core_clk``. It must run for the
       register domain to leave reset.
   * - ``core_rst_n``
     - An asynchronous reset, held for the minimum length that the Interface
       document gives, counted in running ``core_clk`` cycles. The top passes
       it unregistered to each partition, and each level synchronizes it.
   * - ``reg_rst_n``
     - An asynchronous reset of the register domain alone, held for the
       minimum length that the Interface document gives, counted in running
       ``reg_clk`` cycles. Once released, it must stay high across at least
       three rising edges of a running ``reg_clk`` before it is asserted
       again.
   * - ``scan_en``, ``test_mode``
     - Static in each mode, 0 in ``func`` and 1 in ``shift``

At power-up, hold ``core_rst_n`` low until ``core_clk`` runs and then for at
least its minimum length. In ``shift`` both clocks run at the shift frequency
of the specification. A register request may be raised in the first cycle
after either reset ends, and it is executed once both domains are out of
reset. After a register reset a request is passed on only once ``reg_req`` has
been seen low, so keep ``reg_req`` low while ``reg_rst_n`` is asserted.

Inside ``mythen_ec`` each partition's ``core_clk`` pin is fed by the top's
tree, which balances it with the partition's own insertion delay as given by
the partition's Liberty view.

Converter back end clock
------------------------

The converter delays count from the mean arrival of ``core_clk`` at the
converter interface registers of ``mythen_ec``. That arrival is the clock's
arrival at the ``core_clk`` pin plus the top's insertion delay to those
registers, which no run record gives as a figure. Clock the converter back
end's registers that drive and capture this interface from the same chip
clock, balanced so that their arrival lies within 0.145 ns (2% of the period)
of that mean arrival. A larger offset between the two must come out of the
back end's own share of the cycle, since the share inside ``mythen_ec`` is
already fixed.

In chip timing with the Liberty view of ``mythen_ec`` (``make top-views``),
the arcs from ``core_clk`` include the insertion delay, so the offset shows as
ordinary slack on the converter paths.

Power
-----

The partition's supply pins, ``VDD`` and ``VSS``, are on TopMetal1. The top
carries power on TopMetal2 straps across the whole block, which drop onto the
partitions' TopMetal1 pins where they cross them. Connect the chip grid to the
TopMetal2 straps at both the west and the east end of ``mythen_ec``.

The static drop inside the block is divided into 1.5% of the supply for the
top's grid and 1.5% for the partition's, counted from the ends of the
TopMetal2 straps. The chip grid must therefore hold the strap ends at the
supply, with any drop of its own budgeted outside the block's 3%.

Scan chains
-----------

``mythen_ec`` has nine scan chains. Chains 0 to 7 are on ``core_clk`` and
pass through every partition. Chain 8 holds the ``reg_clk`` flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Chain
     - Order from input to output
   * - k = 0 to 7
     - ``scan_in[k]``, the top's own ``core_clk`` flip-flops of chain k, a
       lockup latch, chain k of ``u_leg0``, a lockup latch, chain k of
       ``u_leg1``, a lockup latch, chain k of ``u_leg2``, a lockup latch,
       chain k of ``u_leg3``, ``scan_out[k]``
   * - 8
     - ``scan_in[8]``, the ``reg_clk`` flip-flops, ``scan_out[8]``

Each lockup latch sits in the top in front of a partition's scan input. It is
transparent while ``core_clk`` is low, so that a skew between the top's tree
and a partition's tree cannot make a bit skip a stage. The partition's eight
chains are stitched after its global placement, 219 or 220 flip-flops each.
The top's chains are stitched after the top's global placement, with 283 to
286 of the top's flip-flops on each of chains 0 to 7 and the 93 ``reg_clk``
flip-flops on chain 8. The 32 lockup latches are placed in the first row of
the strip above the partitions' ``scan_in`` pins (runs/top_scan.rst). The
shift simulation of the routed top passes every chain through the latches and
the partitions (runs/scan_sim.rst), and it passed again in build Z4
(runs/signoff11.rst).

Hand-off views
--------------

The constraints are source files in the repository. Every other view is
generated by the flow from a clean checkout, and none of them is committed.
Both levels were last built to GDS and signed off in build Z4, a ``make
signoff`` at commit 26c2bf1 (runs/signoff11.rst). The sign-off run of each
level ended in SIGNOFF PASS, and flat timing of both levels in all four
contexts, the scan and reset simulations and the floorplan checks of both
levels passed. The README gives the sign-off figures with their build.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - View
     - Level
     - Content
     - Source
   * - SDC
     - ``mythen_ec``, ``mythen_leg``
     - Constraints for ``func`` and ``shift``
     - Committed source (``constraints/``)
   * - GDS
     - ``mythen_ec``
     - Assembled layout with the four partitions and their SRAMs
     - ``make top-gds``, ``build/mythen_ec/6_final.gds``
   * - GDS
     - ``mythen_leg``
     - Partition layout
     - ``make BLOCK=mythen_leg gds``, ``build/mythen_leg/6_final.gds``
   * - LEF
     - ``mythen_ec``, ``mythen_leg``
     - Abstract with pins, supply pins and obstructions
     - ``make top-views`` and ``make views``, from the routed database, in
       ``build/BLOCK/views``. The partition's Metal4 obstruction leaves each
       pin's track open above the pin.
   * - Liberty
     - ``mythen_ec``, ``mythen_leg``
     - Slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
       -40 C)
     - ``make top-views`` and ``make views``, from the routed and extracted
       database, one corner a session, in ``build/BLOCK/views``
   * - Netlist
     - ``mythen_ec``, ``mythen_leg``
     - Routed Verilog with scan chains and clock tree, without fill cells
     - ``build/BLOCK/6_final.v`` of each level
   * - SPEF
     - ``mythen_ec``, ``mythen_leg``
     - Extracted parasitics, with the capacitance scaled by 1.12 at the slow
       corner and 0.88 at the fast corner
     - The final stage of each level writes ``6_final.spef`` unscaled and
       ``6_final_slow.spef`` and ``6_final_fast.spef`` scaled as sign-off
       scales them (runs/route2.rst). Each sign-off run writes its own
       corner files (``parasitics/CORNER.spef``), which flat timing reads.

``make signoff`` builds every view in this table but the SDC. Each Liberty
view is written in a session with one corner loaded, from constraints without
a driving cell on the clock port, so its arcs include no clock driver. Add
your own clock driver in chip timing. For a flat analysis of the block, read
the top's netlist with one partition netlist, and annotate the partition's
SPEF on each of the four instances.
