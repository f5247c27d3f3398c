Strict antenna check of both levels
===================================

The sign-off command's antenna check and the router's ``check_antennas`` read
the partition's abstract at the top level, and that abstract has no antenna
values, so a net that crosses a partition edge is judged without the gates on
its far side. The kit's ``antenna.drc`` sees those gates in the assembled GDS,
but it sets one diode flag for a whole net. A gate whose lower metal reaches a
diode, or its driver's diffusion, only through a higher metal is then held to
the ratio with a diode (Ant.e, 20,000) instead of 200.

``make antenna-strict`` (``scripts/antenna_strict.py``) writes a stricter copy
of the kit's deck into ``build/antenna/BLOCK/`` at run time. The copy counts a
diode on a layer only where the net, as connected up to that layer, already
holds it, and clears the net-wide flag, so every gate is held to Ant.b (200)
and Ant.d (20). Each edit must match the kit's deck exactly once, or the check
fails. The script then runs KLayout, reads the report and prints each rule's
marker count, its worst ratio with the place, and each marked gate with the
instance, pin and net that the GDS properties name. It fails on any marker, a
missing GDS or deck, a crash, a time-out (3 hours by default) and a report
that is missing, empty, unreadable or short of any of the 31 rules.

Runs
----

The inputs were the layouts of the fourth pass in runs/route2.rst
(``build/mythen_leg/6_final.gds`` and ``build/mythen_ec/6_final.gds``, the
layouts that commit 52bb085 records), copied before the runs. KLayout 0.30.8 ran the decks in deep
mode on one thread each, the partition and the top side by side::

    make antenna-strict ANTENNA_BLOCK=mythen_leg ANTENNA_GDS=<copy> ANTENNA_THREADS=1
    make antenna-strict ANTENNA_GDS=<copy> ANTENNA_THREADS=1

.. list-table::
   :header-rows: 1

   * - Level
     - Polygons
     - Run time
     - Peak memory
     - Markers
   * - ``mythen_leg``
     - 5,677,135
     - 211 s
     - 1.2 GB
     - 0
   * - ``mythen_ec``
     - 28,300,065
     - 588 s
     - 2.2 GB
     - 10, on the two gates of one pin

A second run of the top with ``ANTENNA_THREADS=2`` took 629 s at 101% of one
core and gave the same 10 markers. The deck's thread count acts in tiling mode
only, so ``ANTENNA_THREADS`` defaults to 1.

The partition passes::

    antenna_strict: klayout finished in 211 s (3.5 min)
    antenna_strict: read .../build/antenna/mythen_leg/antenna_strict.lyrdb: 0 markers in 31 rules
    antenna_strict: PASS mythen_leg: no antenna markers (limit 200, no diode counted below the layer that joins it)

The top fails on one net::

    antenna_strict: FAIL Ant.b_Metal3: 2 markers, worst ratio 200.2 at cell mythen_ec at (1300.075, 1267.520) um, 2 of 2 at 220 or less
    antenna_strict: FAIL Ant.b_Metal4: 2 markers, worst ratio 200.2 at cell mythen_ec at (1300.075, 1267.520) um, 2 of 2 at 220 or less
    antenna_strict: FAIL Ant.b_Metal5: 2 markers, worst ratio 200.2 at cell mythen_ec at (1300.075, 1267.520) um, 2 of 2 at 220 or less
    antenna_strict: FAIL Ant.b_TopMetal1: 2 markers, worst ratio 200.2 at cell mythen_ec at (1300.075, 1267.520) um, 2 of 2 at 220 or less
    antenna_strict: FAIL Ant.b_TopMetal2: 2 markers, worst ratio 200.2 at cell mythen_ec at (1300.075, 1267.520) um, 2 of 2 at 220 or less
    antenna_strict: gate in cell mythen_ec at (1300.075, 1267.520) um: worst ratio 200.2, instance _18783_ (sg13g2_mux2_1) pin A0 net net2408, rules Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    antenna_strict: gate in cell mythen_ec at (1300.335, 1269.120) um: worst ratio 200.2, instance _18783_ (sg13g2_mux2_1) pin A0 net net2408, rules Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    antenna_strict: FAIL mythen_ec: 10 markers on 2 gates, report .../build/antenna/mythen_ec/antenna_strict.lyrdb

No marker lies inside a partition or on a net across a partition edge, so the
diodes that the flow puts at every edge net cover them.

The top's one net
-----------------

``net2408`` runs from the input buffer ``input2408`` of ``reg_wdata[17]``
to pin A0 of ``_18783_`` (``sg13g2_mux2_1``, whose A1 is ``held_wdata[17]``),
226 um to the west. Its route is 4.2 um2 of Metal2, 45.1 um2 of Metal3 along
the whole distance, and a short Metal4 jog at the buffer, which is where the
buffer's output first joins the net. While Metal3 is etched, the multiplexer's
two A0 gates (about 0.23 um2 together) carry the Metal3 alone: 198.2 times their
area, 200.2 with Metal1 and Metal2. The kit's deck counts the buffer's
diffusion as a diode and passes it, and so did the router's antenna rounds.

The ratio is within the 220 that the sign-off command's notes on this kit let
stand, but the check fails on it, and the net is listed under the open items of the
README. It was not fixed here. A diode beside ``_18783_`` on A0,
or antenna repair in the top's route stage with a ratio margin, should clear
it, and either needs the top to be routed again. The antenna repair on the
top's global routes (commit a1b5f3b) and the margin diodes that followed
cleared it, and the strict check has passed since build E2 (below).

The clean rebuild
-----------------

On the top of build B in runs/route3.rst the check found three other nets,
all on D pins of window registers, at 200.4 to 200.6 on Metal4 and above::

    antenna_strict: gate in cell mythen_ec at (1637.775, 976.200) um: worst ratio 200.6, instance u_window.win_filter[7]$_DFF_P_ (sg13g2_sdfrbpq_2) pin D net _00097_, rules Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    antenna_strict: FAIL mythen_ec: 24 markers on 6 gates

The partition of the same build passed. OpenROAD's own checker reads the
first of these nets at 199.48 on Metal4 (``check_antennas -net _00097_
-verbose``), just under its limit of 200. The route stage repairs antennas
only where that checker finds a violation, and ``repair_antennas
-ratio_margin 20`` on the detailed routes found none, since it judges the
global routes (``GRT-0012 Found 0 antenna violations``).

Antenna repair with a margin before detailed routing
----------------------------------------------------

In a scratch copy of the flow, the top's route stage was run on build B's
``5_1_grt.odb`` with ``repair_antennas -iterations 1 -ratio_margin 20
-diode_only`` on the global routes ahead of filling and detailed routing,
followed by ``detailed_placement`` and an incremental global route. The
first try, without ``-diode_only``, inserted 82 jumpers on 67 nets and
stopped the router with ``[ERROR DRT-0352] Input route guides are
congested``.

.. list-table::
   :header-rows: 1

   * - Top, from build B's 5_1_grt.odb
     - Build B's route stage
     - With the repair before detailed routing
   * - Diodes before detailed routing
     - 0
     - 135 (87 nets)
   * - Diodes in the rounds after it
     - 100, 7
     - 14, 3
   * - Router violations
     - 0
     - 0
   * - Final stage, setup / fast hold (extracted)
     - +0.332 / +0.009 ns
     - +0.434 / +0.038 ns
   * - Strict antenna check
     - 24 markers on 6 gates
     - PASS, no marker (716 s)

The stage took 30 minutes on four threads against 11 on seven in the build.
Commit a1b5f3b then put the change into the top's route stage; the
partition's route was not tried with it. The builds with it follow.

Builds C and D: the margin on the global routes alone
-----------------------------------------------------

Commit a1b5f3b put the repair above into the top's route stage. Two clean
builds were made with it (runs/route4.rst): build C by ``make signoff``,
build D by ``make signoff-build`` alone. The strict check was run on the
top of C and on both levels of D outside make, into folders of its own, while
the sign-off runs went on; ``make signoff`` ran it on C's partition at its
end. Neither build passed:

.. list-table::
   :header-rows: 1

   * - Site
     - Build C
     - Build D
   * - Top, window register D pins
     - ``_00087_`` 200.9 on Metal4
     - ``net5843`` 200.1 on Metal4
   * - Top, a partition gate behind a ``coef_wdata`` input
     - 218.2 in ``u_leg2``, Metal4 and above
     - 214.9 in ``u_leg1``
   * - Partition, SRAM 1 address pin
     - 211.2 on Metal3
     - 242.6
   * - Partition, cell pins
     - ``hold6306`` A on ``seq_phase[2]`` 205.0
     - ``_32676_`` B 257.0, ``place4832`` A 200.2

OpenROAD's checker, run with ``check_antennas -verbose`` on the same routed
databases, read these sites as follows:

* ``_00087_`` at 199.95 against 200 on Metal4, and ``seq_phase[2]`` in C's
  partition at 199.62, just under the limit. The repair, which acts only
  on violations, left them.
* The SRAM address pin ``A_ADDR[4]`` of build C at 149.24 on Metal3, where
  the deck read 211.2. The SRAM's LEF gives each address pin a gate area of
  0.20085 um2; the deck measures a smaller one in its layout. The next
  SRAM pins in build C were the clock pins, at 96 of 200.
* The partition's gate behind ``coef_wdata[10]`` or ``[11]`` of ``u_leg2`` is
  not seen at the top at all, since the abstract has no antenna values. The
  top's diode for that pin, 6 um above the edge, joins the net, but the deck
  finds the partition's gate on Metal4 and above without it.
* ``_32676_`` B of build D at 256.52 on Metal2, marked VIOLATED by the
  checker itself: the three repair rounds of the route stage had run out
  and the stage does not stop on an antenna violation.

Diodes at gates near the limit
------------------------------

Commit b2115b9 (with c4376fe before it) changes both levels' route stages
and the partition's global-route stage (``flow/lib/antenna.tcl``):

* Ahead of global routing, the partition puts an ``sg13g2_antennanp``
  beside each gate behind each of its inputs but the clock: 305 diodes. At
  the top the diode then joins the net on the partition's lowest metal,
  whatever the top's route to the pin.
* After detailed routing, each round first repairs the checker's own
  violations as before. With none left, it reads ``check_antennas
  -verbose`` for every net and puts a diode beside every gate pin whose
  ratio on any layer lies within 5% of its limit, or within 35% at a macro
  pin. Only the new diodes are legalised; the nets that gain one lose their
  wires and are routed again from incremental global routes. The rounds go
  on, five at most, until neither finds a gate. The report parser fails on
  any line that it does not know.

The first version (c4376fe, build E) ran two margin rounds after the repair
rounds and no check after them, with 50% at macro pins. Its second margin
round put a diode on an SRAM clock pin; routing that net again moved an
SRAM address net, which the checker then read at 298.6 on Metal2, and the
strict check failed the partition at 338.6 on that pin::

    antenna_strict: FAIL mythen_leg: 12 markers on 2 gates

Build E was stopped at the top's route stage. In b2115b9 the rounds
alternate until both checks are clear, and the macro margin is 35%.

Build E2 at b2115b9 routed the partition in three repair rounds and one
margin round, whose three diodes include one on SRAM 2's clock pin, and the
fifth round found nothing::

    5_route: margin round 4, 3 gate pins within 5% of their limit (35% at macros)
    5_route: margin round 5, 0 gate pins within 5% of their limit (35% at macros)
    5_route: 0 detailed routing violations

The strict check passed its partition::

    antenna_strict: PASS mythen_leg: no antenna markers (limit 200, no diode counted below the layer that joins it)

The top took two repair rounds and one margin round, with seven diodes at
two window-register D pins, a buffer on the partition input net
``coef_wdata[24]`` and four register-port input buffers, and its fourth round found nothing. The strict check passed
the assembled layout in 634 s::

    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)

Kit deck against strict deck
----------------------------

``make antenna-strict-bad`` draws two NMOS gates of 1.0 x 0.13 um
(``tests/cases/antenna_gate.py``). The first drives 60 um of Metal1 and 400 um
of Metal2 with no diode. The second drives 200 um of Metal1, which reaches a
diode only through Metal2. A third layout gives the first gate a diode on its
Metal1 and must pass. The kit's deck was run on the same files directly.

.. list-table::
   :header-rows: 1

   * - Layout
     - Kit deck
     - Strict deck
   * - ``antenna_bad``
     - 6 markers, first gate only (709.5)
     - 13 markers, both gates (709.5 and 309.2)
   * - ``antenna_clean``
     - 0
     - 0
   * - ``mythen_leg``
     - 0 (229 s)
     - 0 (211 s)
   * - ``mythen_ec``
     - 0 (638 s, 3.7 GB)
     - 10 markers, one net (200.2)

The check also failed, as it must, on a missing GDS, an unset ``PDK_ROOT``, a
kit deck whose diode line had been edited, a top cell that the GDS lacks (KLayout's error is shown), a time-out of 8 s on
the partition (the KLayout process was ended), an empty report, a truncated
report and a report without rule Ant.i.

Not checked
-----------

* The margins (5% at cell pins, 35% at macro pins) rest on the sites of
  builds C and D. A wider gap between OpenROAD's checker and the deck on
  another pin would pass the route stage and fail the strict check.
* The diodes' cost in timing was not separated from the spread between
  builds (runs/repeat.rst).
* A marker inside the partition is reported in the partition's coordinates
  with one example placement, since the report keeps no more. That path was
  tried on a small two-level layout only, where no net names exist.
* The net is found from the route shapes on the gate's pin, on Metal1 or
  through a via to Metal2. A pin reached otherwise shows ``net ?``.
* The rules Ant.a, Ant.c and Ant.g to Ant.i are the kit's, unchanged.
