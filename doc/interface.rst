Interface
=========

MYTHEN-EC is seen by you through three port groups at the top level
``mythen_ec``: the converter interface on the west edge, the register port on
the north edge, and clock, reset and test pins. The hardened partition
``mythen_leg`` has a fourth group that only the top level drives. Every figure
below is given for ``LANES`` = L, the number of multiplier lanes per partition,
which is 12 in this release. L must be even, from 12 to 16, so that the two
taps of a coefficient pair always lie in one group.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 137.5 MHz (7.27 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 
     - Register clock, at most 50 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - async
     - Register-domain reset, active low
   * - ``cnv_strobe``
     - in
     - core
     - One-cycle strobe that brings one transmit and four receive samples
   * - ``cnv_tx[9:0]``
     - in
     - core
     - Transmit sample, two's complement, valid with the strobe
   * - ``cnv_rx0[11:0]`` .. ``cnv_rx3[11:0]``
     - in
     - core
     - Receive sample of each leg, two's complement, valid with the strobe
   * - ``cnv_phase[2:0]``
     - in
     - core
     - Phase tag p of the receive samples, valid with the strobe
   * - ``cnv_clean0[13:0]`` .. ``cnv_clean3[13:0]``
     - out
     - core
     - Cleaned sample of each leg, valid with ``cnv_valid``
   * - ``cnv_valid``
     - out
     - core
     - One-cycle pulse, one for each accepted strobe
   * - ``reg_req``
     - in
     - reg
     - Request, four-phase
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, held with the request
   * - ``reg_addr[11:0]``
     - in
     - reg
     - Word address, held with the request
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data, held with the request
   * - ``reg_ack``
     - out
     - reg
     - Acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid while ``reg_ack`` is high. With the acknowledge of a
       write it carries no meaning.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - Holds clock gates open and passes ``reg_rst_n`` around its synchronizer, 0 in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 
     - Scan chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``

Converter interface
-------------------

The converter side drives ``cnv_strobe`` high for one cycle with a transmit
sample, four receive samples and the phase tag. The strobe is accepted when it
comes at least 16 cycles after the previous accepted strobe, counted between
the ``core_clk`` edges that sample them. A strobe that comes earlier is dropped
and counted in ``DROPPED``. Its samples are discarded and it produces no
cleaned sample.

Each accepted strobe produces exactly one ``cnv_valid`` pulse, with the four
cleaned samples of that strobe's receive samples. Cleaned samples leave in the
order of their strobes. The number of ``core_clk`` edges from the edge that
samples the strobe to the edge after which ``cnv_valid`` is high is the
latency. It is at most 32 and takes one of two values, which differ by one
cycle according to the strobe's position against the internal slot parity.
With a strobe every 16 cycles none is dropped and ``cnv_valid`` comes every 16
cycles, which is 8.59 MS/s for each leg.

Input and output delays of this interface are 4.7 ns (65% of the period). They
are referenced to ``core_clk`` as it arrives at the converter interface
registers, because those registers and the converter back end must be clocked
from one balanced branch of the chip clock. Chip integration must keep the
back end's clock within the port skew that ``doc/integration.rst`` gives.

Arithmetic
----------

All samples and coefficients are two's complement. The transmit history holds
x[n], x[n-1], and so on, where x[n] is the transmit sample of the newest
accepted strobe n. Coefficient set p holds 8L taps c[p][0] to c[p][8L-1], each
16 bits. The filter uses only the upper 12 bits of each coefficient, written
c12 = c[15:4] with its sign. The estimate of strobe n with phase tag p is::

    est[n] = sat24( sum over t of c12[p][t] * x[n-t] )     t = 0 .. 8L-1

The sum is exact (29 bits at 12 lanes) and saturates to 24 bits, from -2^23 to
2^23-1. The estimate carries 10 fraction bits against one receive LSB, so a
coefficient c12 of 1024 is a gain of one receive LSB per transmit LSB.

The cleaned sample carries two fraction bits, so one LSB of ``cnv_clean`` is a
quarter of a receive LSB::

    clean[n] = sat14( 4 * rx[n] - ((est[n] + 128) >>> 8) )

The estimate is rounded half up to the cleaned sample's LSB, and the result
saturates to -8192 .. 8191. The error sign of strobe n is +1, 0 or -1, taken
from clean[n] after saturation.

Adaptation
----------

A leg adapts while its ``FREEZE`` bit is 0. Strobe n then updates every tap of
set p, using the error sign of strobe n-16 and the transmit samples that
strobe n-16 used::

    delta = x[n-16-t] >>> step
    c[p][t] = sat16( c[p][t] + delta )   if sign[n-16] = +1
    c[p][t] = sat16( c[p][t] - delta )   if sign[n-16] = -1
    c[p][t] unchanged                    if sign[n-16] = 0

The shift is arithmetic and rounds toward minus infinity. A larger step
therefore means slower adaptation. The update uses the coefficients as read in
the pass of strobe n, so strobe n's own estimate is made before its update.
Strobe n-16 counts accepted strobes only. The sign of strobe n-16 is used only
where its phase tag equals p. Where it does not, or where fewer than 16 strobes
have been accepted since the last core reset, the sign counts as 0. A pass of
an adapting leg writes every word back, changed or not.

The step of each leg starts at ``START`` when ``LEG_STEP`` is written or the
core is reset. After every ``INTERVAL`` accepted strobes during which the leg
adapts, the step moves one toward ``FINAL`` and then stays there. The strobe
after the ``INTERVAL``-th uses the moved step. With ``INTERVAL`` = 0 the step
stays at ``START``.

Register map
------------

Addresses are word addresses. Every access is acknowledged. Reads of
unassigned addresses return 0, and writes to them are dropped. Bits that the
table does not name read 0 and ignore writes. Each access has
the same effect when it is repeated, so a request that the core executes twice
after a reset leaves the same state.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x000-0x7FF
     - ``COEF``
     - RW
     - Coefficient pair ``{leg[1:0], phase[2:0], pair[5:0]}``. Bits 15:0 hold tap 2i
       and bits 31:16 tap 2i+1 of pair i. Pairs from 4L upward read 0 and drop
       writes.
   * - 0x800
     - ``ID``
     - RO
     - 0x4D45_0100 + L
   * - 0x801
     - ``DROPPED``
     - RW
     - [15:0] dropped strobes, saturating at 0xFFFF. A write clears it.
   * - 0x810 + 4k
     - ``LEG_CTRL`` k
     - RW
     - [0] ``FREEZE`` of leg k, reset 1
   * - 0x811 + 4k
     - ``LEG_STEP`` k
     - RW
     - [3:0] ``START``, reset 4. [7:4] ``FINAL``, reset 8. [23:8] ``INTERVAL``,
       reset 1024. A write restarts the step at ``START`` and the count of
       ``INTERVAL``.
   * - 0x812 + 4k
     - ``LEG_STATUS`` k
     - RW
     - [0] ``FROZEN``, read only. [1] ``REFUSED``, sticky, cleared by writing 1.
       [11:8] ``STEP``, the current step, read only.

Coefficient access
~~~~~~~~~~~~~~~~~~

A coefficient access is carried out only while its leg is frozen, which
``FROZEN`` shows. Otherwise it is refused, whatever its pair: it is acknowledged, a write is
dropped, a read returns 0 and ``REFUSED`` of that leg is set. A carried-out
write changes both taps of the pair and nothing else. A read returns both taps
as they are at the time of the access.

``FREEZE`` and ``FROZEN``
~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``FREEZE`` stops the leg from starting another adapting pass. The
freeze takes effect, and ``FROZEN`` becomes 1, once the last adapting pass has
written back its last word, or at once when no adapting pass runs. A write that
changes ``FREEZE`` from 0 to 1 is acknowledged only when the freeze is in
effect, so a coefficient access that follows its acknowledge is never refused.
Clearing ``FREEZE`` clears ``FROZEN`` at once, so coefficient accesses are
refused from then on, and the leg adapts from the next accepted strobe. Signs
of strobes taken while the leg was frozen still count as the signs of strobe
n-16. The filter
continues on a frozen leg with the coefficients as they stand.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all
four until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. You then lower ``reg_req`` and must wait for ``reg_ack`` to fall before
you raise the next request. ``reg_ack`` never rises while ``reg_req`` is low.
An access takes at most 16 ``reg_clk`` cycles from the rise of ``reg_req`` to
the fall of ``reg_ack`` if you lower ``reg_req`` as soon as ``reg_ack`` is
high, and a freeze that waits for a pass up to 8 more, with both clocks at
their rated frequencies. Input and output delays are 8 ns (40% of the
``reg_clk`` period).

The request crosses to the core domain through a two-stage synchronizer, and
the acknowledge crosses back through another. Address, data and write enable
are captured in the register domain when the request rises and have no reset.
The core captures them from there when it accepts the request. Read data are
held in the core domain until the request falls, and are captured in the
register domain when the acknowledge rises.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs, each with its own
minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The control state of both levels, the transmit history and the sign
       stores. ``FREEZE`` is set, ``LEG_STEP`` and the current steps return to
       their reset values, ``DROPPED`` and ``REFUSED`` are cleared, and the
       slot parity restarts. The coefficients stay as they are. Datapath
       pipeline registers are not cleared, because no output shows them
       without a valid.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, and released across at least 3 rising
       ``reg_clk`` edges before it is asserted again
     - The register-domain handshake, ``reg_ack`` and the ``reg_rdata`` output
       register. The held request fields and the core's read data have no
       reset.

The core domain enters and leaves reset synchronously. ``core_rst_n`` is
sampled by a two-stage synchronizer in the top level and in each partition,
and the synchronized reset clears registers on a ``core_clk`` edge. Reset
assertion therefore reaches every register that drives an SRAM pin on a clock
edge, and a write in progress is either completed with its own address and
data or not started. No other SRAM write happens while the reset is asserted.
The partitions can leave reset one cycle apart from the top, which is harmless
because each partition takes its slot parity from the top (``seq_slot``).

The register domain enters reset at once and leaves it through a two-stage
synchronizer on ``reg_clk``. The register side also sees each reset through a
second two-stage synchronizer, which holds requests back for two more edges
after the release. A request that is up after a reset is therefore passed to
the core on the fifth ``reg_clk`` edge after ``reg_rst_n`` rises at the
earliest. With ``test_mode`` at 1 the first synchronizer is bypassed and
``reg_rst_n`` drives the register domain directly, so that shifting chain 8,
which holds the synchronizer, never resets the flip-flops behind it. A request
is then passed on the third edge after ``reg_rst_n`` rises. Hold ``reg_rst_n``
high during scan shift.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Coefficient access while a pass runs on a frozen leg
     - The access uses a write-back slot of the pass, which a frozen leg leaves
       free. Both complete, and the pass reads the coefficients as they were
       before or after the access, depending on the group.
   * - Coefficient access to an adapting leg
     - Refused, as above.
   * - Freeze written in any slot of an adapting pass
     - The acknowledge waits for the pass's last write-back. The next access
       to that leg is carried out.
   * - Strobe less than 16 cycles after the previous accepted one
     - Dropped and counted. The pass of the accepted strobe is undisturbed.
   * - Strobe gaps of 16, 17 and 18 cycles
     - Accepted. Pass starts stay at least 16 cycles apart on one slot
       parity, so a read and a write never meet on one SRAM edge.
   * - Strobe while ``core_rst_n`` is asserted or its synchronizer runs
     - Ignored, not counted.
   * - ``core_rst_n`` during a pass
     - The pass stops. Each write-back either completes or is not issued. No
       ``cnv_valid`` is produced for strobes whose pass was cut.
       ``cnv_valid`` can still rise on the first two ``core_clk`` edges after
       ``core_rst_n`` falls, and not later. Coefficients keep their values.
   * - ``core_rst_n`` during a register access
     - The core drops the access. Where the request is still high after the
       reset, the core executes it again with the same held fields, and
       acknowledges it unless the request falls first. A request that falls
       during that access is completed without an acknowledge, and a request
       that rises again afterwards is executed as a new access.
   * - ``core_rst_n`` while ``reg_ack`` is high
     - ``reg_ack`` falls. If you then lower and raise ``reg_req`` for a new
       access, that access is executed and acknowledged. An acknowledge of a
       repeated earlier access never answers it.
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` falls at once and the request is withdrawn from the core.
       An access that the core had already accepted is completed with its own
       fields but not acknowledged. After the reset the register side accepts
       a request only after it has seen ``reg_req`` low.
   * - Both resets together
     - Both domains return to idle. Coefficients keep their values.
   * - First access after a reset
     - A request raised in the first ``reg_clk`` cycle after ``reg_rst_n``
       rises, or in the first ``core_clk`` cycle after ``core_rst_n`` rises,
       is executed normally once both domains are out of reset. A request raised
       while ``core_rst_n`` is asserted waits, and is executed once both
       domains are out of reset.
   * - Strobe in the first cycle after ``core_rst_n`` rises
     - Ignored while the synchronizer still holds the core in reset, and
       accepted from the third ``core_clk`` edge after the release.

Partition ports
---------------

``mythen_leg`` has all its pins on its north edge. Every input and output is
registered inside it. Times below are ``core_clk`` edges counted at the
partition's input registers, where edge T samples ``seq_start`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``win_filter[10L-1:0]``
     - in
     - Filter window of group g, lane j in bits 10j+9:10j, x[n-Lg-j]. Sampled at
       edges T+2g+1 and T+2g+2, with the same value at both.
   * - ``win_update[10L-1:0]``
     - in
     - Update window of group g, lane j: x[n-16-Lg-j]. Timed as ``win_filter``.
   * - ``seq_slot``
     - in
     - Slot parity from the top. Sampled 0 at edge T and at every second edge
       from it. It toggles on every cycle.
   * - ``seq_start``
     - in
     - Starts a pass. Sampled 1 only where ``seq_slot`` is sampled 0, and at
       least 16 edges after the previous start. A start sampled where
       ``seq_slot`` is sampled 1 is ignored.
   * - ``seq_phase[2:0]``
     - in
     - Phase p of the pass, sampled at T
   * - ``upd_enable``
     - in
     - 1 for an adapting pass, sampled at T
   * - ``upd_sign[1:0]``
     - in
     - Error sign for the update, sampled at T: 00 zero, 01 plus, 11 minus. The
       code 10 counts as zero.
   * - ``upd_step[3:0]``
     - in
     - Step for the update, sampled at T
   * - ``coef_req``
     - in
     - One-cycle request for a coefficient access. The next may come only
       after ``coef_ack``.
   * - ``coef_write``, ``coef_addr[8:0]``, ``coef_wdata[31:0]``
     - in
     - Write flag, ``{phase[2:0], pair[5:0]}`` and data, sampled with
       ``coef_req``
   * - ``coef_ack``
     - out
     - One-cycle pulse when the access is done
   * - ``coef_rdata[31:0]``
     - out
     - Read data, valid with ``coef_ack`` of a read. With the acknowledge of a
       write it carries no meaning.
   * - ``echo_est[23:0]``
     - out
     - Saturated estimate, valid with ``echo_valid``
   * - ``echo_valid``
     - out
     - One-cycle pulse. High at the output after edge T+23.
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock and raw core reset, synchronized inside
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan, eight chains

Inside the partition the SRAM of word ``{p, g}`` is read on edge T+2+2g and,
for an adapting pass, written back on edge T+5+2g. Reads therefore fall on
edges where ``seq_slot`` is sampled 0, and writes on the others. A coefficient
access sampled at edge A is carried out on the first edge E of the write
parity, E >= A+2, that no write-back uses. ``coef_ack`` is high after edge E+2,
which is at most A+5 on a frozen leg. Word ``{p, g}`` holds lane j of group g,
tap Lg+j, in bits 16j+15:16j, and SRAM s holds lanes 4s to 4s+3. Pairs from 4L
upward are acknowledged after edge A+2 with data 0 and leave the SRAM alone.
