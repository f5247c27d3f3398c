Scan shift and reset simulation at gate level
=============================================

Runs: ``make scan-sim-leg reset-x-leg scan-sim-bad reset-x-bad scan-sim-top
reset-x-top`` (``flow/sim.mk``), one thread for each simulation. Icarus
Verilog 13.0 ran the netlists with the kit's cell models and the SRAM's timing
model. The figures below are from the routed netlists of the second pass in
runs/route1.rst, ``build/mythen_leg/6_final.v`` (commit 9f5b0c1) and
``build/mythen_ec/6_final.v`` (commit abe5ae6). The top is linked with the
partition netlist in all four places: 105,917 cells in all at placement,
and 9,387 scan flip-flops and 32 lockup latches once routed. An earlier run on
the clock-tree partition and the unstitched placed top is summarized at the
end.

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

Every chain was traced through the lockup latches and the partitions and
shifted without a fault. Chain k runs through the top's own flip-flops of
chain k, then a latch and chain k of each partition in turn; chain 8 holds
the ``reg_clk`` flip-flops::

    PASS  coverage: 9387 scan flip-flops, 0 on no chain, 0 on several
    PASS  scan enable: 9387 of 9387 chain flip-flops on scan_en
    PASS  lockup latches: 32 of 32 partition entries behind a latch
    chain  traced  measured  compared  unknown  wrong  result
        0    1159      1159      1260        0      0  PASS
        1    1164      1164      1255        0      0  PASS
        2    1161      1161      1258        0      0  PASS
        3    1165      1165      1254        0      0  PASS
        4    1159      1159      1260        0      0  PASS
        5    1164      1164      1255        0      0  PASS
        6    1164      1164      1255        0      0  PASS
        7    1164      1164      1255        0      0  PASS
        8      87        87      2332        0      0  PASS
    SCAN PASS

Chain 8 holds the second stage of the ``reg_rst_n`` synchronizer. Before the
RTL change of commit d867194, shifting a 0 through it would have cleared the
36 register flip-flops that it resets in the middle of the shift. The
synchronizer now passes ``reg_rst_n`` straight through in test mode, and the
bench holds ``reg_rst_n`` high, so chain 8 shifts clean.

The reset run asserts both resets for their minimum lengths. After them every
control output was known at every sample::

    PASS  cnv_valid known: 1 bits, 0 unknown samples, 0 bits toggled
    PASS  reg_ack known: 1 bits, 0 unknown samples, 0 bits toggled
    PASS  reg_rdata known: 32 bits, 0 unknown samples, 0 bits toggled
    RESET-X PASS

The first routed top netlist (first pass of runs/route1.rst) did not compile
in Icarus: the scan stitching had given each lockup latch and its output net
the same name, and each tie cell too::

    build/mythen_ec/6_final.v:273253: error: 'scan_lockup_tie_u_leg0' has already been declared in this scope.

The nets are now named with ``_q`` and ``_hi``.

Earlier run
-----------

On the clock-tree partition (``4_cts``) and the placed top before its chains
were stitched, the partition passed as above, and both top targets failed, as
they had to: 4,718 cell inputs unconnected (``SCD`` and ``SCE`` of the top's
flip-flops), no chain 8 and no lockup latches, and in the reset run
``cnv_valid``, ``reg_ack`` and ``reg_rdata`` unknown behind the floating scan
multiplexers.

Open points
-----------

Not checked: shift at the slow or fast corner with real delays. The clock
tree's skew and the hold margins of the chains are left to static timing in
shift mode, where both sign-off runs and flat timing find shift hold met
inside the partitions and on the chains (runs/flat_timing.rst).
