Flat timing of the placed levels
================================

Run: ``make flat-timing-placed``, which runs
``scripts/flat_timing.py --from-placement`` with two sessions at a time and one
thread each. The partition's netlist was written from
``build/mythen_leg/3_place.odb`` and the top's from
``build/mythen_ec/3_place.odb``, both built from the working tree at commit
15415dc with flow changes not yet committed. The top was placed with timing
views of an earlier build of the partition, which has the same ports. Neither level has a
clock tree or routing yet, so the clocks are ideal and the parasitics are
estimated from placement with the flow platform's layer RC. The same estimate
serves all three corners. Every figure below is therefore an estimate.

The sign-off form of the check, ``make flat-timing``, reads each level's
``layout/final.v`` and extracted ``parasitics/CORNER.spef`` from its sign-off
run. It was not run, because no full sign-off run exists yet. It fails at once
with ``FAIL missing partition netlist: build/signoff/mythen_leg/layout/final.v``.

How the design is timed
-----------------------

Each session loads one mode and one corner in OpenSTA, links ``mythen_ec``
over the partition's netlist, so that ``u_leg0`` to ``u_leg3`` hold the same
netlist, and reads the top's SPEF and then the partition's SPEF once for each
context with ``read_spef -path``. The top's SDC is read afterwards, with the
tree marked as built and clocks propagated where a tree exists.

The order of the SPEF files matters. On the net from
``u_window.win_filter[118]`` into ``u_leg3``, the driver sees 0.1915 pF and
the path has 4.804 ns of setup slack at the slow corner when the top's SPEF is
read first. With the partition's SPEF read first, the driver sees 0.1644 pF,
which is the top's wire alone, and the slack is 5.049 ns. The partition's side
of every net that crosses its pins is kept only in the first order, so the
script refuses any other.

The flat figures agree with each level's own placement in ``place12.rst``. The
worst setup path of the design, +0.278 ns at the slow corner, is the top's
own, and the worst path inside every context, +0.491 ns, is the partition's.

Results
-------

.. list-table:: Whole design
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Hold misses
   * - func
     - slow
     - +0.278
     - 0
     - -0.687
     - -567.709
     - 1176
   * - func
     - fast
     - +1.530
     - 0
     - -0.285
     - -234.259
     - 1212
   * - func
     - typ
     - +1.153
     - 0
     - -0.427
     - -346.915
     - 1196
   * - shift
     - slow
     - +4.158
     - 0
     - -0.687
     - -567.783
     - 1176
   * - shift
     - fast
     - +5.969
     - 0
     - -0.285
     - -234.234
     - 1212
   * - shift
     - typ
     - +5.336
     - 0
     - -0.427
     - -346.962
     - 1196

No net with a load lacked parasitics in any session. The table below gives
the worst path through each port group of each context, with setup slack at
the slow corner and hold slack at the fast corner, in functional mode. The
group ``inside`` holds the paths that start and end inside the context.

.. list-table:: Port groups, functional mode, setup slow / hold fast (ns)
   :header-rows: 1

   * - Group
     - ``u_leg0``
     - ``u_leg1``
     - ``u_leg2``
     - ``u_leg3``
   * - window
     - 3.346 / 0.504
     - 3.469 / 0.386
     - 3.344 / 0.373
     - 3.223 / 0.471
   * - control
     - 4.134 / 0.339
     - 4.156 / 0.438
     - 3.774 / 0.285
     - 3.567 / 0.397
   * - estimate
     - 3.808 / 0.302
     - 2.958 / 0.559
     - 3.006 / 0.357
     - 2.470 / 0.346
   * - read data
     - 3.571 / 0.819
     - 4.138 / 0.621
     - 3.199 / 0.880
     - 3.205 / 1.022
   * - scan
     - 0.859 / 0.405
     - 4.650 / 0.437
     - 4.639 / 0.437
     - 0.514 / 0.484
   * - reset
     - 4.902 / none
     - 5.136 / none
     - 5.894 / none
     - 5.724 / none
   * - inside
     - 0.491 / -0.285
     - 0.491 / -0.285
     - 0.491 / -0.285
     - 0.491 / -0.285

The mirrored east end, ``u_leg3``, is the worst context for the window,
control and estimate groups. The reset input has no hold check, because the
constraints bound it by ``set_max_delay`` alone. In functional mode the scan
group is still timed into the flip-flops' scan-data pins, since the case
analysis on ``scan_en`` leaves those setup and hold checks in place. These
figures say nothing about the budgets, which must be moved from the extracted
run with a built tree.

Misses
------

Every hold miss lies on an SRAM input inside a partition, equally in all four
contexts. At the slow corner there are 768 on ``A_DIN``, 384 on ``A_BM`` and
24 on ``A_ADDR``, the worst being::

    MISS hold -0.687 ns u_leg0/gen_sram[1].u_sram.u_macro/A_DIN[54] from u_leg0/gen_lane[7].wdata[6]$_DFF_P_/Q

The Design plan, section SRAM input hold, derives a need of 0.72 ns on the data
and mask inputs before the early SRAM clock tap, and covers it with one delay
cell on each SRAM input. The flow inserts neither the delay cells nor the tap
yet, so these misses are expected at this stage. The run fails, as it must
while any slack is negative.

Checks on bad inputs
--------------------

``make flat-timing-bad`` gives the script two bad inputs, and passes only
because both runs fail. Without the top's SPEF the run stops with
``FAIL missing top-level parasitics``. With the top's netlist read in place of
the partition's, every context fails with ``FAIL unlinked instance: u_leg0 is
a mythen_leg without a netlist``. A session given only the top's SPEF failed
with 87,115 loaded nets without parasitics.

IR drop of both levels
----------------------

``make ir-sum`` adds the static drop of the two levels on each supply net and
fails above 3%. It reads the figure ``ir_drop_pct`` and the items
``drop/VDD`` and ``drop/VSS`` of the check ``ir`` in each sign-off run's
``report.json``, and prints each level against its 1.5% share. It could not run
for the same reason as the flat timing and fails with ``FAIL mythen_leg:
missing sign-off report``. On an early run's report it fails because the check
``ir`` was left out. ``make ir-sum-bad`` gives it made-up drops of 1.45% and
1.62% on VDD, and it fails with ``FAIL VDD: 1.450 + 1.620 = 3.070 %``.

Not checked
-----------

Extracted parasitics, propagated clocks and the rebudget are not covered by
this run. In a flat session the SDC's port budgets count from the mean clock
arrival over the registers of both levels, while the top's own sign-off run
counts its own registers alone. With ideal clocks the two are the same. With a
built tree they can differ by the spread between the top's and the
partitions' registers.
