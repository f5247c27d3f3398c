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
     - An asynchronous reset of the register domain alone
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
registers, which ``runs/`` records once the clock tree is built. Clock the
converter back end's registers that drive and capture this interface from the
same chip clock, balanced so that their arrival lies within 0.145 ns (2% of
the period) of that mean arrival. A larger offset between the two must come out
of the back end's own share of the cycle, since the share inside ``mythen_ec``
is already fixed.

In chip timing with the Liberty view of ``mythen_ec``, the arcs from
``core_clk`` include the insertion delay, so the offset shows as ordinary
slack on the converter paths.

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
chains are stitched after global placement, 219 or 220 flip-flops each. The
top's chains, the lockup latches and chain 8 are not stitched yet.

Hand-off views
--------------

The constraints are source files in the repository. Every other view is
generated by the flow from a clean checkout, and none of them is committed.
The flow now reaches placement at both levels. For the top's own placement it
writes the partition's abstract and its slow, typical and fast timing views
from the placed partition, so figures that rest on them are estimates. The
hand-off views below come from the routed database of each level, which does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - View
     - Level
     - Content
     - Status
   * - SDC
     - ``mythen_ec``, ``mythen_leg``
     - Constraints for ``func`` and ``shift``
     - Committed source
   * - GDS
     - ``mythen_ec``
     - Assembled layout with the four partitions and their SRAMs
     - Built by ``make top-gds`` (first passes, runs/route1.rst); not
       signed off
   * - GDS
     - ``mythen_leg``
     - Partition layout
     - Built by ``make BLOCK=mythen_leg gds``; DRC and LVS clean in its
       sign-off run, not signed off
   * - LEF
     - ``mythen_ec``, ``mythen_leg``
     - Abstract with pins, supply pins and obstructions
     - Partition abstract from the routed partition (``make views``); the
       Metal4 obstruction leaves each pin's track open above the pin. The
       top's own abstract is not written yet
   * - Liberty
     - ``mythen_ec``, ``mythen_leg``
     - Slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
       -40 C)
     - Partition views from the routed, extracted partition, one corner a
       session; the top's own views are not written yet
   * - Netlist
     - ``mythen_ec``, ``mythen_leg``
     - Routed Verilog with scan chains and clock tree, without fill cells
     - ``build/BLOCK/6_final.v`` of each level
   * - SPEF
     - ``mythen_ec``, ``mythen_leg``
     - Slow with maximum RC, typical, fast with minimum RC
     - The flow writes one nominal SPEF a level (``6_final.spef``); the
       corner SPEFs are those of each level's sign-off run
       (``parasitics/CORNER.spef``)

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on the clock port, so its arcs include no
clock driver. Add your own clock driver in chip timing. For a flat analysis of
the block, read the top's netlist with one partition netlist, and annotate the
partition's SPEF on each of the four instances.
