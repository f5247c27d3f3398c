Scan shift and reset simulation at gate level
=============================================

Runs: ``make scan-sim-leg reset-x-leg scan-sim-bad reset-x-bad scan-sim-top
reset-x-top`` (``flow/sim.mk``), one thread for each simulation. Icarus
Verilog 13.0 ran the netlists with the kit's cell models and the SRAM's timing
model. No final netlist existed yet, so the script wrote each netlist from the
newest database with OpenROAD's ``write_verilog``:

.. list-table::
   :header-rows: 1

   * - Block
     - Database
     - Stage
     - Cells
   * - ``mythen_leg``
     - ``build/mythen_leg/4_cts.odb``
     - clock tree
     - 22,608
   * - ``mythen_ec``
     - ``build/mythen_ec/3_place.odb``
     - placement, with the four partitions as blocks
     - 15,489 of its own, 105,917 with the partition netlist in all four places

How the checks work
-------------------

``scripts/scan_sim/scan_sim.py`` reads the netlist, joins the top level and
the partition into one flat design and walks every chain backwards from
``scan_out[k]`` through buffers, inverters, ``SCD`` to ``Q`` of each scan
flip-flop and ``D`` to ``Q`` of each latch, until it reaches ``scan_in[k]``.
It also requires every scan flip-flop to lie on exactly one chain, every chain
flip-flop to take ``SCE`` from ``scan_en``, every cell input to be connected,
and, at the top level, a latch in front of every partition entry.

``tb/scan_shift_tb.sv`` then shifts with ``scan_en`` and ``test_mode`` at 1
and both clocks at 40 ns. Every chain gets the same 16-bit marker followed by
its own pseudo-random bits, as many as the longest chain plus 64, and then as
many again to push them through. The script finds the marker at each
``scan_out``, takes its position as the measured length, and compares every
later bit with what went in. An unknown bit, a wrong bit or a measured length
that differs from the traced one fails the chain.

``tb/reset_x_tb.sv`` holds every other input at 0 with ``scan_en`` and
``test_mode`` at 0, asserts ``core_rst_n`` for 8 ``core_clk`` cycles and
``reg_rst_n`` for 4 ``reg_clk`` cycles from time 0, the minimum lengths in the
interface specification, and releases each a quarter period after an edge.
It then runs 200 ``core_clk`` cycles and samples the control outputs between
the edges of both clocks. The script lists the control outputs with their
reasons and the outputs that it leaves out: the data outputs, which are valid
only with their strobe, and ``scan_out``, which in functional mode shows the
register at the end of its chain.

The kit's cell models switch ``Q`` in zero time. A flip-flop behind more clock
buffers than its neighbour would then take the neighbour's new value, so each
bench annotates a 0.1 ns clock-to-output delay on every register and latch
from an SDF file that the script writes. Icarus reports "Cannot find" for each
instance name that holds a dot, before it looks the whole name up. The script
ignores those lines and fails on any other SDF message. On the 4_cts partition
netlist a run without the delay gave the same ``scan_out`` record as the run
with it.

Partition
---------

Every chain was traced and shifted without a fault::

    PASS  coverage: 1757 scan flip-flops, 0 on no chain, 0 on several
    PASS  scan enable: 1757 of 1757 chain flip-flops on scan_en
    chain  traced  measured  compared  unknown  wrong  result
        0     219       219       310        0      0  PASS
        1     220       220       309        0      0  PASS
        2     219       219       310        0      0  PASS
        3     220       220       309        0      0  PASS
        4     219       219       310        0      0  PASS
        5     220       220       309        0      0  PASS
        6     220       220       309        0      0  PASS
        7     220       220       309        0      0  PASS
    SCAN PASS

The chain lengths match the stitching's own report from placement. The
partition has no register clock, so its reset run asserts ``core_rst_n``
alone. After it ``echo_valid`` and ``coef_ack`` were known at all 274
samples::

    PASS  echo_valid known: 1 bits, 0 unknown samples, 0 bits toggled
    PASS  coef_ack known: 1 bits, 0 unknown samples, 0 bits toggled
    RESET-X PASS

Failure demonstrations
----------------------

``make scan-sim-bad`` writes ``build/sim/bad/mythen_leg_swapped.v``, a copy of
the partition netlist with the ``SCD`` pins of the middle flip-flop of chain 2
and of chain 5 swapped, and passes only when the check fails on both chains.
The two chains then exchange their second halves. The walk finds each chain
starting at the other's scan input, and the shifted data carry the other
chain's bits::

    FAIL  chain 2 structure: 220 flip-flops, 0 latches, 0 inversions, starts at scan_in[5]
    FAIL  chain 5 structure: 219 flip-flops, 0 latches, 0 inversions, starts at scan_in[2]
        2     220       220       309        0    158  FAIL
        5     219       219       310        0    159  FAIL
    scan-sim-bad: the scan check failed on chains 2 and 5, as it must

``make reset-x-bad`` runs the reset bench on the partition with
``core_rst_n`` held high. The sequencer then never leaves its unknown state::

    FAIL  echo_valid known: 1 bits, 274 unknown samples, 0 bits toggled, first echo_valid at 58.160 ns
    reset-x-bad: the reset check failed without a reset, as it must

``coef_ack`` became known without a reset in that run, because the coefficient
access logic clears itself while ``coef_req`` is 0.

Top level
---------

The top level has no scan stitching yet. Its own 2,359 flip-flops have ``SCD``
and ``SCE`` unconnected, chains 0 to 7 run from ``scan_in[k]`` straight
through chain k of ``u_leg0`` to ``u_leg3``, and ``scan_out[8]`` is tied low.
Both top targets therefore fail, as they must::

    FAIL  connected inputs: 4718 cell inputs unconnected (SCD 2359, SCE 2359)
    FAIL  chain 8 structure: 0 flip-flops, 0 latches, 0 inversions, tied by ...
    FAIL  lockup latches: 0 of 32 partition entries behind a latch, first without chain 0 into u_leg0

TOP_SCAN_RESULT

In the reset run the floating ``SCE`` pins make the scan multiplexer of every
top flip-flop unknown, so ``cnv_valid``, ``reg_ack`` and ``reg_rdata`` stay
unknown after both resets::

    FAIL  cnv_valid known: 1 bits, 273 unknown samples, 0 bits toggled, first cnv_valid at 86.100 ns
    FAIL  reg_ack known: 1 bits, 267 unknown samples, 1 bits toggled, first reg_ack at 116.320 ns
    FAIL  reg_rdata known: 32 bits, 8544 unknown samples, 32 bits toggled, first reg_rdata[31] at 116.320 ns

A trial copy of the same netlist with every ``SCE`` tied to ``scan_en`` and
every ``SCD`` to 0, kept under ``build/sim`` only, passed all three, which
places the cause in the missing stitching.

Open points
-----------

The top targets must be run again once the top is stitched, and both levels
once the final netlists exist.

In the top netlist 36 register-domain flip-flops take their asynchronous reset
from ``u_reg_bridge.rst_n``, the second stage of the ``reg_rst_n``
synchronizer, which is itself a scan flip-flop. If the stitching puts it on
chain 8, every 0 that is shifted through it clears those 36 flip-flops in the
middle of the shift. The shift simulation of the stitched top will show this
as wrong bits on chain 8.

Not checked: shift at the slow or fast corner with real delays. The clock
tree's skew and the hold margins of the chains are left to static timing in
shift mode.
