Design plan
===========

MYTHEN-EC cancels the echo of one common transmit signal in four receive legs.
The top level ``mythen_ec`` keeps the transmit history, subtracts each leg's
echo estimate and runs the register port. The hardened partition ``mythen_leg``
holds one leg's coefficients in SRAM, computes the estimate of each sample over
8L taps and adapts the coefficients by sign-error LMS. One partition database
is placed four times, as ``u_leg0`` (west) to ``u_leg3`` (east), and ``u_leg2``
and ``u_leg3`` are mirrored about the vertical axis (DEF orientation FN).

The Interface document (``doc/interface.rst``) specifies what you see at the
ports and registers, including the arithmetic, the resets and the partition
port timing, and its figures are not repeated here. This release has
``LANES`` = L = 12. Figures are given for 12 lanes unless a formula in L is
given.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Level
     - Unit
     - Content
   * - ``mythen_leg``
     - Pass sequencer
     - Slot counter, read and write-back addresses, coefficient access on free
       odd slots, freeze handover
   * - ``mythen_leg``
     - SRAM wrapper
     - One ``RM_IHPSG13_1P_64x64_c2_bm_bist`` behind ``mythen_sram``, BIST
       inputs tied inactive, ``A_DLY`` tied to 1
   * - ``mythen_leg``
     - Multiplier array
     - L lanes of a 10-bit sample times the coefficient's upper 12 bits, two
       pipeline stages
   * - ``mythen_leg``
     - Adder tree and accumulator
     - Sum of the four lanes of each SRAM, sum of the SRAM sums, accumulation
       over eight groups, saturation to the 24-bit estimate
   * - ``mythen_leg``
     - LMS updater
     - One per lane, coefficient plus or minus the shifted update sample,
       saturated to 16 bits
   * - ``mythen_leg``
     - Coefficient access
     - Masked 32-bit write and 32-bit read of one tap pair
   * - ``mythen_ec``
     - Converter registers
     - Input and output registers of the converter interface, receive-sample
       store of two entries per leg
   * - ``mythen_ec``
     - Transmit history
     - 8L + 16 samples of 10 bits in flip-flops behind one clock gate, shifted
       once per accepted strobe
   * - ``mythen_ec``
     - Window driver
     - Filter and update windows of 10L bits each, selected by group and
       registered once
   * - ``mythen_ec``
     - Echo subtraction
     - Per leg, rounding, subtraction, saturation, error sign and a store of
       the last 16 signs with their phase tags
   * - ``mythen_ec``
     - Step control
     - Per leg, freeze, step and gear interval
   * - ``mythen_ec``
     - Register port
     - Register-domain handshake with its request tag, synchronizers and the
       core-side access state machine

``LANES`` is a package parameter in ``rtl/mythen_pkg.sv``, from 12 to 16 and
even. It was set to 12 after the first synthesis of both levels, because 12
lanes bring the four partitions and the top nearest the planned 88,000 cells
(``runs/lanes.rst``). The tap map, window widths, history length and register
map follow from L.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Quantity
     - Formula
     - At 12 lanes
   * - SRAMs per partition
     - ceil(L/4)
     - 3
   * - Taps per phase set
     - 8L
     - 96
   * - Filter and update window, each
     - 10L bits
     - 120 bits
   * - Transmit history
     - 8L + 16 samples
     - 112 samples
   * - Accumulator
     - 10 + 12 + ceil(log2(8L)) bits
     - 29 bits
   * - First coefficient pair that reads 0
     - 4L
     - 48

Sample and slot schedule
------------------------

Every accepted strobe starts one pass in each partition. A pass reads the eight
words ``{p, g}`` of coefficient set p, one tap group g at a time, multiplies
them with the filter window and writes each word back after its update. It
takes 16 cycles, which is also the shortest strobe spacing, so the SRAM port
is used on every cycle while strobes come every 16 cycles.

The top keeps a free-running slot parity and sends it to every partition as
the registered input ``seq_slot``. Pass starts fall only on even slots and at
least 16 cycles apart. A strobe that arrives on the wrong parity waits one
cycle, so a strobe gap of 17 cycles gives pass starts 16 or 18 cycles apart,
and a read never meets a write on one SRAM edge. Because each partition takes
its parity from ``seq_slot`` and not from its own counter, a partition that
leaves reset one cycle after the top still agrees with it on which slots are
odd.

Each word passes through four edges. Edge E0 is the read edge of group g that
the Interface document gives under Partition ports.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Slot
     - Step
   * - E0
     - even
     - SRAM read of ``{p, g}``
   * - E0+1
     - odd
     - Read data captured by the flip-flop at each ``A_DOUT`` pin
   * - E0+2
     - even
     - Update registered, and products of the filter registered
   * - E0+3
     - odd
     - Write-back of the updated word

Reads of consecutive groups are two edges apart, so in steady state every even
slot carries a read and every odd slot a write-back, of this pass or of the
last two groups of the previous one. Group 7 is written back at its own E0+3
whether or not another pass follows. A frozen leg writes nothing back, which
leaves every odd slot free for a coefficient access, and an access is refused
on a leg that adapts. A freeze therefore takes effect only after the last
write-back of the last adapting pass.

Latency
-------

The latency is counted from the edge S that samples ``cnv_strobe``. The
alignment a is 0 or 1 cycles, and T is the edge at which the partitions sample
``seq_start``.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Edge
   * - Strobe and samples captured at the west edge
     - S
   * - Strobe accepted, transmit sample registered at the history
     - S+1
   * - Alignment to an even slot
     - 0 or 1 cycle (a)
   * - History shifted, pass start registered in the top
     - S+2+a
   * - Pass start sampled by the partitions, window of group 0 registered
     - T = S+3+a
   * - Reads of groups 0 to 7
     - T+2 to T+16
   * - Read capture of group 7
     - T+17
   * - Multiplication, two stages
     - T+18, T+19
   * - Adder tree, two stages
     - T+20, T+21
   * - Accumulation of group 7
     - T+22
   * - Saturation to 24 bits, ``echo_est`` registered
     - T+23
   * - Estimate registered in the strip above its partition
     - T+24
   * - Rounding, subtraction, saturation, ``cnv_clean`` and ``cnv_valid``
       registered at the west edge
     - T+25 = S+28+a

The plan gives 28 or 29 cycles. The testbench measures the latency and the
spacing of ``cnv_valid`` on the sustained workload. Its ``workload`` run
reports 29 cycles of latency at most and 16 cycles per sample, against the
specification's 32 and 16. Up to two strobes are in flight at the west end,
so each leg keeps its receive samples in a two-entry store until their
estimate arrives.

Arithmetic widths
-----------------

The rounding and saturation rules are those of the Interface document under
Arithmetic and Adaptation. The table gives the internal widths and the stage
at which each saturation is applied.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Value
     - Bits
     - Note
   * - Product, sample times upper 12 coefficient bits
     - 22
     - Exact
   * - First adder-tree stage, sum of the four lanes of one SRAM
     - 24
     - Exact
   * - Second adder-tree stage, sum of the SRAM sums
     - 26
     - Exact for L from 12 to 16
   * - Accumulator over eight groups
     - 29
     - Exact. Saturated once, to 24 bits, in the ``echo_est`` stage.
   * - Update step, sample shifted by the step
     - 10
     - Exact
   * - Updated coefficient before saturation
     - 17
     - Saturated to 16 bits before the write-back register
   * - Rounded estimate at the cleaned sample's scale
     - 17
     - Exact
   * - Difference before saturation
     - 17
     - Saturated to 14 bits in the ``cnv_clean`` stage

The accumulator is 22 + ceil(log2(8L)) bits, which is 29 at every lane count
from 12 to 16, since 8L lies between 96 and 128. The package derives it as
``ACC_BITS``. The estimate is not saturated before the last group, so an
intermediate sum outside 24 bits cannot wrap into the result.

Resets and the register port
----------------------------

Core reset
~~~~~~~~~~

``core_rst_n`` is sampled by a two-flop synchronizer without reset
(``mythen_sync``) in the top and in each partition. The synchronized reset
clears core-domain registers on a clock edge. No core-domain register has an
asynchronous reset. The registers that drive SRAM pins, the sequencer and the
top's coefficient-access outputs therefore see the reset only on an edge, and
a write is either issued with its own address and data or not issued at all.
The synchronized reset reaches its registers through a buffer tree with no
further register stage, because the first accepted strobe after a release
depends on that count of edges.

Register domain
~~~~~~~~~~~~~~~

``reg_rst_n`` is asserted asynchronously and released through
``mythen_reset_sync`` on ``reg_clk``. The request and the acknowledge each
cross through a two-stage ``mythen_sync``. Address, write data, write enable
and the core-side read data are held registers without reset. Only the
handshake is reset, so an access that reached the core before a reset of
either domain is carried out with its requester's own fields.

Registers that each take an asynchronously asserted reset as data can take
its first edge on different ``reg_clk`` edges when it comes close to one, and
then act on two halves of one decision. In the register side only the first
stage of a further ``mythen_sync`` (``u_reset_seen_sync``) samples the
synchronized reset as data. Its output ``reset_seen`` rises on the second or
third edge of a register reset and falls on the second edge after the
synchronized release. Every other register sees the reset through its
asynchronous clear or through ``reset_seen``. The request register is
cleared at once. A request rises only on an edge where ``request_next``
rises, and ``request_next`` is held low while ``reset_seen`` is high. The
fields load where ``request_next`` is high and its copy from the edge before
(``request_last``) is low, so every edge that raises the request loads them
from the same sample, and none loads them once ``reset_seen`` has risen.

The fields can still load on the first two or three edges of a register
reset, if a new request rises there, and the core may then still be copying
the fields of the access that the reset withdrew. The core takes them no
later than two core edges after the last edge at which its synchronizer can
still take the request high, 21.8 ns after the reset at most with the
crossing bound below.
A request that rises there must follow a low sample of ``reg_req``. The
requester lowers ``reg_req`` without an acknowledge only from the reset on,
and the bus settles within its 8 ns input delay after a ``reg_clk`` edge, so
such a request rises no sooner than two register cycles less 8 ns after the
reset, 32 ns at 50 MHz. Its fields therefore reach the core only after the
core's last copy.

Each new request carries a one-bit tag, which the register side toggles when
it raises the request and the core returns with its acknowledge. The register
side accepts an acknowledge only when its tag equals that of the request that
is high, only after it has seen the acknowledge low since that request rose,
and only on an edge where ``reg_req`` is still high. The registered request
alone is one edge old, so without the last condition an acknowledge repeated
after a core reset could be taken on the edge that first samples ``reg_req``
low, before the next request has a new tag. An acknowledge of an access that
the core repeated after a core reset therefore never answers the next
request, and ``reg_ack`` never rises while ``reg_req`` is low. The core-side state machine
finishes an access without an acknowledge when the request falls during it,
and treats a request that is still high afterwards as a new one. Every
register access has the same effect when it is repeated, so an access that is
executed again after a core reset does no harm.

After a register-domain reset the register side passes a request to the core
only once it has seen ``reg_req`` low. The flag that records this (``armed``)
is cleared on the first edge that finds ``reset_seen`` high, the third or
fourth edge of the reset, and then collects low samples of ``reg_req``.
Requests are held back until ``reset_seen`` falls, so a request that was low
during the reset and rises in the first cycle after the release is passed on
the fifth edge after ``reg_rst_n`` rises, or the third in test mode. The
first stage of ``u_reset_seen_sync`` samples the release first on the third
edge after ``reg_rst_n`` rises. A reset asserted again before that edge never
lets ``reset_seen`` fall, so it merges with the previous reset and keeps its
low samples, and a request held through it would be passed on. The interface
therefore requires ``reg_rst_n`` to stay released across three rising
``reg_clk`` edges between resets.

The core changes the returned tag only on the edge that raises its
acknowledge, but a short acknowledge of an access repeated after a core
reset can still be crossing when the core answers the next request. The
register side therefore takes the tag through its own ``mythen_sync`` beside
the acknowledge's. The two paths differ by up to the 7.27 ns bound below,
and either first stage can resolve late, so the two synchronizers can take
the change on different ``reg_clk`` edges. An acknowledge is therefore
matched only on its second high sample, with the tag of that sample. By
then the tag has been stable at its synchronizer's input for a full
``reg_clk`` period, which is longer than the bound. This costs one
``reg_clk`` cycle in every access.

Every path between the two clocks is bounded by ``set_max_delay`` of one core
period in both directions. The request synchronizer adds at least two core
cycles before the core samples the held fields, and the acknowledge
synchronizer at least two register cycles before the register side samples
the read data, so the bound leaves more than one cycle of margin in each
direction.

Each synchronizer's two stages are joined by a bare net. The placement,
clock-tree, global-route and ECO stages mark the first stage's output net
do-not-touch before they repair, so that no buffer or delay cell is put
between the stages, and the floorplan check fails on a layout where one is.
A hold-repair cell there would shorten the time that the first stage has to
resolve by its own delay.

A write that sets ``FREEZE`` is acknowledged only when the freeze is in effect.
The core side holds that access open until the partition reports the end of
its last adapting pass, or acknowledges at once when no adapting pass runs.

Floorplan
---------

Partition
~~~~~~~~~

All 64 ``A_DOUT``, ``A_DIN`` and ``A_BM`` pins of the SRAM lie on one long
edge on Metal2, with bits 0 to 31 at one end, the control pins in the middle
and bits 32 to 63 at the other end. The SRAMs are turned by 90 degrees and
stand on the south edge as columns of 64.36 x 784.48 um. Signals can cross an
SRAM only on Metal5. S0 and S2 are placed in R90 with their pins facing east,
and S1 in R270 with its pins facing west. Each SRAM faces a half column of
logic of about 180 um, which holds its four lanes. S0 and S1 face each other
across one logic column, and S1 and S2 stand back to back, 2.36 um apart. The
floorplan sets a gap of 2.40 um (``floorplan(sram_gap)``), and each SRAM's x
is rounded to the 0.48 um grid. The gap keeps the 1.8 um of PWell that the
kit's rule NW.b1 requires between the two SRAMs' NWell regions
(runs/route1.rst).

::

    north edge: all partition pins
    +----------------------------------------------------------+
    | north band, 143 um: port registers, sequencer,           |
    | coefficient access, SRAM sums above their half columns,  |
    | final sum and accumulator above S1 and S2                |
    +----+--------------+--------------+----+----+-------------+
    | S0 | lanes 0-3    | lanes 4-7    | S1 | S2 | lanes 8-11  |
    | >  | east of S0   | west of S1   |  < |  > | east of S2  |
    +----+--------------+--------------+----+----+-------------+
    south edge (die edge)

Each lane's read capture, multipliers and updater sit level with its SRAM
bits. The window bits run down the half column to their lanes, and the
products run north to the adder tree in the band. The sum of each SRAM's four
lanes is registered at the foot of the band above its own half column, and the
final sum and the accumulator above S1 and S2, so only the three SRAM sums
cross the band. The longest product run is about 0.8 mm, from the south end
of an SRAM.

During global placement the placer takes the pins of a turned macro at their
unturned position. Without a correction it pulls the read-capture flip-flops
and write-data drivers of each SRAM towards the south edge, and those of S1
and S2 across the other SRAMs, and the lane logic follows them. Every cell on
a net of exactly one SRAM is therefore held level with its pin, at the edge of
the halo, until global placement ends. The adder tree's registers are held at
the foot of the band in the same way. Without the holding the probe of global
routing after placement reported an overflow of 7,968, and with it 78.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Item
     - Size
     - Basis
   * - Outline
     - 769.44 x 937.44 um
     - 1603 pitches of 0.48 um, 248 rows of 3.78 um
   * - SRAMs
     - x = 0, 443.52, 510.24 um
     - S0 R90, S1 R270, S2 R90, all at y = 0
   * - SRAM keep-out, 10 um halo
     - 179,108 um\ :sup:`2`
     - 74.36 + 151.08 um wide, 794.48 um high, inside the core
   * - Placeable area
     - 542,196 um\ :sup:`2`
     - Outline less keep-outs
   * - Half columns
     - 179.58, 179.58, 184.84 um
     - Between the halos, 794.48 um high
   * - North band
     - 109,999 um\ :sup:`2`
     - Full width, 142.96 um deep above the halos
   * - Placed cell area
     - 292,347 um\ :sup:`2`
     - 54.0% of the row area after placement, before the clock tree
       (runs/route2.rst)

The width is a whole number of the 0.48 um site and Metal2 and Metal4 pitch of
the technology LEF, of the 0.42 um vertical pitch that the flow platform's
track file uses, and of 3.36 um, so pins of a mirrored copy land on the top's
tracks under either grid. The width gives each SRAM a half column of about
180 um, which exceeds the 132 um that the trial route of one turned SRAM
needed (``runs/sram_trial.rst``). The height is the whole number of rows that
brings placed utilization to 53%. Each SRAM is then moved in steps of 0.48 um
until a VDD strap of the partition's grid lies over its ``VDDARRAY`` pins, as
described under Power. The SRAM positions and the areas in the table follow
from ``flow/mythen_leg/setup.tcl`` and ``floorplan.tcl`` with the SRAM's
abstract.

Utilization is the placed standard-cell area, without fill, over the row area
outside the SRAMs and their halos. The rows that remain once the halos are
cut out cover a little less than the placeable area in the table. Utilization
fixes the outline at RTL freeze. The half columns are held to about 55%
before the clock tree, because the tree and hold repair add cells to them
afterwards. The band carries a density cap of 75% during global placement,
since the placer otherwise pulls the multipliers up towards the window
registers and the adder tree. The cap is removed before legalisation.

The figures below are those of the placement at commit e06b4a0
(runs/place12.rst), before scan stitching and with the earlier gap of 0.44 um
between S1 and S2. No later record gives the half columns and the band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Placed utilization
     - Lanes
   * - Core
     - 53.3%
     -
   * - Half column of S0
     - 55.6%
     - 0 to 3
   * - Half column of S1
     - 56.0%
     - 4 to 7
   * - Half column of S2
     - 55.1%
     - 8 to 11
   * - North band
     - 44.2%
     -

The 373 signal pins lie on the north edge on Metal4. The 240 window pins are
spread in lane order above the half column that uses them, 80 pins over the
180 um of each half column, which is one pin every 4.7 tracks of 0.48 um. The
other 133 pins stand in one group on a 0.96 um pitch above S1 and S2, from
x = 444 to 571 um. In the partition's own coordinates the pass, update and
coefficient-access pins lie west of ``core_clk``, which is at about
x = 529 um, and the reset, estimate and scan pins east of it. Every
partition input and output is registered in the band.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that states it in the README. The outline
below follows from 53% placed utilization in the partition and is fixed with
it. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and the outline changes only if such a change
moves the partition's placed cell area by more than 2%.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Level
     - Width
     - Height
     - Area
   * - Partition ``mythen_leg``
     - 769.44 um
     - 937.44 um
     - 0.7213 mm\ :sup:`2`
   * - Die ``mythen_ec``
     - 3192.00 um
     - 1277.64 um
     - 4.0782 mm\ :sup:`2`

The partition's width holds the three turned SRAMs and three half columns of
about 180 um. Its height is the whole number of 3.78 um rows, 248, at which
the placed cell area filled 53.3% of the rows outside the SRAM keep-outs at
commit e06b4a0, before scan stitching and with the earlier gap
(runs/place12.rst). With the chains stitched and the gap widened, placement
reaches 54.0% (runs/route1.rst, second pass, and runs/route2.rst). The die
width is two margins of 16.80 um, four partitions and three channels of
26.88 um. The die height is the partition's height, the south margin of
15.12 um and a strip of 325.08 um, which gives the 2.5 to 1 aspect ratio and
keeps the strip about a quarter full.

Top level
~~~~~~~~~

The four partitions stand in a row on the south edge with channels of
26.88 um, which hold no cells. All origins lie on a 3.36 um grid, common to the
0.48 and 0.42 um pitches.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Item
     - Size
     - Basis
   * - Die
     - 3192.00 x 1277.64 um
     - 16.80 + 4 x 769.44 + 3 x 26.88 + 16.80, and 338 rows
   * - Aspect ratio
     - 2.50 to 1
     -
   * - Partition origins
     - x = 16.80, 813.12, 1609.44, 2405.76 um
     - y = 15.12 um, ``u_leg2`` and ``u_leg3`` mirrored
   * - Strip above the partitions
     - 325.08 um
     - 1277.64 - 15.12 - 937.44
   * - Top cells
     - 12,362 (11,385 logic)
     - First synthesis at 12 lanes (``runs/lanes.rst``)
   * - Strip utilization
     - 25.0%
     - Placed cell area over the strip's rows at commit e06b4a0
       (runs/place12.rst)

The strip runs the full width. The converter registers, the echo subtraction
and the sign stores sit at its west end, with all converter pins on the west
edge within the strip's height. The window driver is held at the centre,
x = 1596.00 um, in the row right above the partitions, and the clock enters
the north edge there, above the channel between ``u_leg1`` and ``u_leg2``. The
other north-edge pins stand within 200 um of the clock pin. Each leg's estimate
is registered in the strip right above its partition's estimate pins before
it runs west. The top routes signals on Metal1 to TopMetal1 in the strip and
the channels only, since a partition's abstract blocks every layer up to
TopMetal1.

About 520 signals cross the strip just west of the centre. They are the 240
window bits, about 150 coefficient-access signals of the two western legs, the
50 estimate bits of the two eastern legs and about 80 control and register
signals. Metal3 and Metal5 give about 1,350 horizontal tracks across the
strip at their 0.48 um pitch, so these signals take about two fifths of them
(estimate).

Timing margins
--------------

The margins rest on the following kit data, read at 0.1 ns clock and data
slew. Macro figures are from ``RM_IHPSG13_1P_64x64_c2_bm_bist`` at slow
(1.08 V, 125 C) and fast (1.32 V, -55 C). Cell figures are from
``sg13g2_sdfrbpq_1``, the scan flip-flop, and ``sg13g2_dlygate4sd3_1`` at slow
(1.08 V, 125 C) and fast (1.32 V, -40 C). Wire figures use the flow platform's
signal wire resistance and capacitance with ``sg13g2_buf_8`` repeaters at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18

   * - Kit figure
     - Slow
     - Fast
   * - SRAM clock to ``A_DOUT``, 5 fF load
     - 5.20 ns
     - 1.91 ns
   * - SRAM hold, ``A_ADDR``
     - 0.85 ns
     - 0.34 ns
   * - SRAM hold, ``A_BM`` and ``A_DIN``
     - 1.00 ns
     - 0.35 ns
   * - Flip-flop clock to Q
     - 0.35 ns
     - 0.16 ns
   * - Flip-flop setup
     - 0.34 ns
     - 0.14 ns
   * - Delay cell, least arc
     - 0.61 ns
     - 0.28 ns
   * - Repeated wire, repeater every 0.75 mm
     - 0.50 ns/mm
     -

SRAM read
~~~~~~~~~

A read launched at E0 is captured at E0+1 by a flip-flop at each ``A_DOUT``
pin. At the slow corner the data arrive 1.05 x 5.20 = 5.46 ns after the SRAM
clock with the 5% derate. With 0.22 ns of uncertainty, 0.34 ns of setup and
about 0.1 ns of derate on the clock paths, 7.27 - 0.22 - 5.46 - 0.34 - 0.1 =
1.15 ns remain for the wire to the capture flop. At the table's slowest entry
(0.6 ns clock slew, 64 fF) the figure is 0.87 ns. The SRAM clock pins are
tapped ahead of the lane registers, which adds the lead to the read margin.
The flow asks for 0.4 ns (``cts(sram_lead)``) and moves each SRAM clock pin
to the tree net whose arrival lies nearest that target. The lead measured
after the tree was 0.28 to 0.29 ns at the slow corner (runs/route1.rst, first
pass).

SRAM input hold
~~~~~~~~~~~~~~~

A register that drives an SRAM input delivers its data 0.95 x 0.35 = 0.33 ns
after its clock at the slow corner, with the early derate. With 0.05 ns hold
uncertainty and equal clock arrival, the address then needs 0.85 + 0.05 - 0.33
= 0.57 ns of added delay and the mask and data 0.72 ns. The SRAM clock's
measured lead of 0.28 to 0.29 ns takes that much off both, leaving about
0.29 and 0.44 ns. At the fast corner, with no credit for the lead, the needs
are 0.34 + 0.05 - 0.15 = 0.24 ns and 0.25 ns. The setup side of these inputs
has more than 5 ns of margin, so the added delay costs nothing there.

The first plan put one ``sg13g2_dlygate4sd3_1`` (0.61 and 0.28 ns) on each
SRAM address, data and mask input. The flow inserts no such cells. The
resizer repairs hold instead (``repair_timing -hold``), after the clock tree
in ``flow/lib/cts.tcl`` and again at global route in ``flow/lib/grt.tcl``,
with a margin of ``cts(hold_margin)`` (0.05 ns in the partition), and adds
delay only on paths whose hold slack falls below that margin. Both levels met
hold in every mode and corner at sign-off in build E2 (runs/route4.rst).

Converter interface
~~~~~~~~~~~~~~~~~~~

The converter delays are counted from the mean clock arrival at the converter
interface registers, as the Interface document states and as sign-off
measures them. The insertion delay of the top's tree is therefore not part of
the budget. Inside the top, 7.27 - 4.7 = 2.57 ns remain, and 0.22 ns of
uncertainty leaves 2.35 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Path
     - Arithmetic
     - Left for port buffer and wire
   * - Input
     - 2.35 - 0.34 setup - 0.145 register skew
     - 1.87 ns
   * - Output
     - 2.35 - 1.05 x 0.35 clock to Q - 0.145 register skew
     - 1.84 ns

The remaining risk is the spread of clock arrival among the converter
registers themselves. All of them sit on one short branch of the tree at the
west end of the strip, held within 0.145 ns (2% of the period) of their mean.
The sign-off clocks check measures this port skew, and flat timing measures
the paths.

Window bus
~~~~~~~~~~

The window driver sits at the strip's centre, x = 1596.00 um, in the row
right above the partitions. The farthest window pin is lane 0 of ``u_leg0``,
at about x = 92 um, and by symmetry lane 0 of the mirrored ``u_leg3``. That is
1.50 mm from the centre, and up to 1.68 mm from a register at the far end of
the 360 um row that holds the driver. With repeaters the longer run takes
1.05 x 0.50 x 1.68 = 0.88 ns, and the driver's clock to Q 0.37 ns. Against
the first budget's share of 4.36 ns for the top, less 0.22 ns uncertainty,
about 2.9 ns remained (estimate). Flat timing found the top's worst share of
both window buses in ``u_leg0``, at the far west end, and the rebudget set
their input delay to 4.20 ns (``win_filter``) and 4.59 ns (``win_update``)
(runs/rebudget.rst). The window of a group is held for two edges at the
partition, but it is timed as a single-cycle path so that no multicycle
exception is needed.

Partition budgets
~~~~~~~~~~~~~~~~~

The first budget gave the top 60% of the cycle on every partition port. The
partition's constraints therefore set 4.36 ns of input and output delay on
each port, counted from the mean clock arrival at its port registers, and kept
2.91 ns inside. Less 0.22 ns uncertainty and 0.34 ns setup, 2.35 ns remained
for the short run from a pin to its register in the band.

The budgets were then moved once, by a rebudget from flat timing of build Z
in all four contexts, from the first budget for every port, ``core_rst_n`` in
``shift`` included, and are not moved again. runs/rebudget.rst records every
port's budget before and after, and the context that moved it. The
Integration notes give the final budgets in a table under Partition port
budgets, and the partition's constraints and sign-off configuration carry
them.

Placed timing
~~~~~~~~~~~~~

After placement both levels are timed at the slow corner with estimated
parasitics and ideal clocks. The target at this stage is a worst setup slack
of -0.36 ns or better. The table gives the estimates of the placement at
commit e06b4a0 (runs/place12.rst), where the top saw the partitions through
timing views written from the placed partition.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Level
     - Worst setup slack, commit e06b4a0 (estimate)
   * - ``mythen_leg``
     - +0.542 ns
   * - ``mythen_ec``
     - -0.102 ns

Both levels have since been taken through the clock tree, hold repair,
routing and flat timing. Build E2 (runs/route4.rst) gave SIGNOFF PASS at
both levels, and its flat timing passed in every mode and corner. The README
gives the sign-off figures with their build.

Clocking
--------

The top's tree starts at ``core_clk`` in the middle of the north edge. It
balances the top's flip-flops against each partition's clock pin plus the
insertion delay that the partition's timing view gives. The converter registers
take one short branch of their own at the west end, as above.

The partition's ``core_clk`` pin lies in the pin group above S1 and S2, at
about x = 529 um, and not at the middle of its edge. In the top the mirrored
copies turn it to x = 1849.9 and 2646.2 um, against 545.8 and 1342.1 um for
``u_leg0`` and ``u_leg1``. The four pins therefore stand symmetric about the
top's clock entry at x = 1596.00 um, 254 um from it for the middle pair and
1050 um for the outer pair.

In the partition the tree starts at its ``core_clk`` pin, feeds the band and
then one branch down each half column. The SRAM clock pins are taken from a
higher level of the tree than the lane registers. The flow aims at a lead of
0.4 ns at the slow corner, and the tree gave 0.28 to 0.29 ns, as under SRAM
read.

Clock gates use ``sg13g2_slgcp_1`` behind ``mythen_clock_gate`` and are held
open by ``test_mode``. The transmit history is the main gated group, since it
shifts once per accepted strobe. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at the shift frequency with ``scan_en`` and
``test_mode`` at 1.

Scan
----

The partition has eight scan chains. Each of the top's eight ``core_clk``
chains runs through its own flip-flops and then through chain k of ``u_leg0``
to ``u_leg3`` in turn, with a lockup latch in front of each partition's scan
input. The ``reg_clk`` flip-flops form a ninth chain in the top. The
Integration document gives the order at the pins.

Power
-----

The partition's grid is on Metal5 and TopMetal1, and its supply pins are on
TopMetal1. TopMetal1 straps run north and south at a 32 um pitch, and Metal5
stripes run east and west, each midway between two rails. The turned SRAMs'
Metal4 supply pins are short bars that run east and west, so the TopMetal1
straps reach them through via stacks. The ``VDD`` bars span 38.8 um across the
SRAM and always lie under a ``VDD`` strap. The ``VDDARRAY`` bars span only
18.9 um, so the floorplan moves each SRAM, or the back-to-back pair S1 and S2
as one unit, until a ``VDD`` strap lies wholly over them. ``VDDARRAY`` of every
SRAM is joined to ``VDD`` inside the partition.

The top carries power on TopMetal1 in the strip and on TopMetal2 straps across
the whole die, fed at their west and east ends where the chip grid continues.
The TopMetal2 straps cross the partitions and drop onto their TopMetal1 pins.
The place stages of both levels connect the supply pins of the buffers that
placement and repair add, and the placed-design check holds every supply pin
to a supply net.

The static drops of the two levels add. Each level takes 1.5% of the supply,
18 mV at 1.2 V, so that their sum stays within the 3% limit. The drop of the
top's grid is expected to be largest at the centre, above ``u_leg1`` and
``u_leg2``, which lie farthest from both feeds. Sign-off measures each level,
and a script of the project sums the two.
