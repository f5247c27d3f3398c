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
run. Its first run on the routed levels is in "Routed, first passes" at the
end of this record.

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

Routed, first passes
--------------------

Run: ``make flat-timing FLAT_JOBS=3`` on the sign-off runs of the second pass
in runs/route1.rst: the partition's ``build/signoff/mythen_leg`` and the
top's ``build/signoff/mythen_ec``, routed netlists, SPEF extracted by the
sign-off runs for each corner, clocks propagated through both trees. One
partition netlist and its SPEF stand in all four contexts, u_leg2 and u_leg3
mirrored. Its first try stopped in every session with ``Error:
flat_timing.tcl, 186 invalid command name "NULL"``: a driver pin on no net
came back as ``NULL``. The script now counts such a pin as unloaded, and the
second try ran all six sessions. It fails, since both setup and hold miss
(``FLAT TIMING FAIL in func slow, func fast, func typ, shift fast, shift
typ``)::

    mode   corner  setup_wns_ns  setup_tns_ns  setup_failing  hold_wns_ns  hold_tns_ns  hold_failing  unannotated
    func   slow    -1.132        -14.536       17             0.010        0.000        0             0
    func   fast    1.508         0.000         0              -0.021       -0.114       13            0
    func   typ     1.054         0.000         0              -0.011       -0.021       3             0
    shift  slow    4.780         0.000         0              0.010        0.000        0             0
    shift  fast    6.264         0.000         0              -0.021       -0.114       13            0
    shift  typ     5.741         0.000         0              -0.011       -0.021       3             0

Every net had parasitics. The 17 setup misses at the slow corner are the
top's own paths from the partitions' estimates to ``cnv_clean*``, the same
that the top's sign-off run reports (-1.132 ns). The hold misses at the fast
and typical corners are the top's ``cnv_clean0`` and ``cnv_clean2`` outputs
against their 1.10 ns output hold requirement, by at most 0.021 ns; the top's
sign-off run reports hold met at every corner; where the two differ on these
ports was not looked into. Inside each context, the worst paths are the
partition's own: +0.281 ns setup at the slow corner, as in the partition's
sign-off run, and hold down to +0.022 ns at the fast corner, against +0.030
ns in the partition's run alone.

Worst slack of each context by port group, func mode, slow and fast corners
(ns; "inside" is the partition's own paths; the reset group has no hold
check in func mode). Taken from ``build/flat/flat_timing.txt``, which the
script writes; the shift rows and the endpoint names are in that file::

    mode   corner context group         setup     hold
    func   slow  u_leg0  window        1.221    0.457
    func   slow  u_leg0  control       2.989    0.925
    func   slow  u_leg0  estimate      2.818    1.134
    func   slow  u_leg0  read_data     2.055    2.646
    func   slow  u_leg0  scan          1.037    1.450
    func   slow  u_leg0  reset         3.794     none
    func   slow  u_leg0  inside        0.281    0.089
    func   slow  u_leg1  window        1.490    0.266
    func   slow  u_leg1  control       2.686    0.237
    func   slow  u_leg1  estimate      2.665    1.167
    func   slow  u_leg1  read_data     2.864    1.924
    func   slow  u_leg1  scan          1.131    1.353
    func   slow  u_leg1  reset         3.881     none
    func   slow  u_leg1  inside        0.281    0.098
    func   slow  u_leg2  window        1.554    0.454
    func   slow  u_leg2  control       2.408    0.457
    func   slow  u_leg2  estimate      2.142    1.050
    func   slow  u_leg2  read_data     0.886    2.251
    func   slow  u_leg2  scan          1.079    1.363
    func   slow  u_leg2  reset         3.943     none
    func   slow  u_leg2  inside        0.281    0.085
    func   slow  u_leg3  window        1.558    0.512
    func   slow  u_leg3  control       2.380    0.414
    func   slow  u_leg3  estimate      1.605    1.003
    func   slow  u_leg3  read_data     0.009    2.752
    func   slow  u_leg3  scan          0.396    1.238
    func   slow  u_leg3  reset         3.837     none
    func   slow  u_leg3  inside        0.281    0.082
    func   fast  u_leg0  window        5.066    0.172
    func   fast  u_leg0  control       5.601    0.298
    func   fast  u_leg0  estimate      5.420    0.417
    func   fast  u_leg0  read_data     5.263    0.934
    func   fast  u_leg0  scan          2.541    0.498
    func   fast  u_leg0  reset         6.073     none
    func   fast  u_leg0  inside        4.497    0.026
    func   fast  u_leg1  window        5.129    0.101
    func   fast  u_leg1  control       5.579    0.062
    func   fast  u_leg1  estimate      5.403    0.409
    func   fast  u_leg1  read_data     5.536    0.675
    func   fast  u_leg1  scan          2.591    0.451
    func   fast  u_leg1  reset         6.139     none
    func   fast  u_leg1  inside        4.497    0.034
    func   fast  u_leg2  window        4.846    0.162
    func   fast  u_leg2  control       5.434    0.108
    func   fast  u_leg2  estimate      5.176    0.397
    func   fast  u_leg2  read_data     4.913    0.820
    func   fast  u_leg2  scan          2.554    0.462
    func   fast  u_leg2  reset         6.187     none
    func   fast  u_leg2  inside        4.497    0.028
    func   fast  u_leg3  window        4.852    0.192
    func   fast  u_leg3  control       5.412    0.084
    func   fast  u_leg3  estimate      4.965    0.386
    func   fast  u_leg3  read_data     4.554    1.042
    func   fast  u_leg3  scan          1.624    0.451
    func   fast  u_leg3  reset         6.105     none
    func   fast  u_leg3  inside        4.497    0.022

The window group's worst setup paths end on the partitions' lane inputs,
with 1.22 to 1.56 ns to spare at the slow corner. The smallest margins at a
partition edge are the read data from ``u_leg3`` (+0.009 ns at the slow
corner) and its scan outputs (+0.396 ns).
