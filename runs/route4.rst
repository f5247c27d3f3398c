Clean rebuilds with antenna margins
===================================

Four builds were started from an empty build folder in fresh clones, on
seven threads (``NUM_THREADS`` 7, ``signoff run -j 4``). Flow figures are
from the stage logs, sign-off figures from the sign-off runs' reports, and
the strict antenna figures from ``make antenna-strict`` run separately on
copies of the layouts (runs/antenna.rst).

* Build C: ``make signoff`` at commit a1b5f3b, which adds antenna repair
  with a 20% margin on the top's global routes.
* Build D: ``make signoff-build`` alone at the same commit, to see how far
  two builds of one commit differ.
* Build E: ``make signoff`` at commit c4376fe, the first version of the
  margin diodes. Stopped in the top's route stage once its partition had
  failed the strict antenna check.
* Build E2: ``make signoff`` at commit b2115b9, which corrects the antenna
  rounds.

A full build took 33 minutes on this machine: the partition, its views and
its GDS in 12, the top in 21, of which its route stage took 18 (build C).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C
     - D
     - E2
   * - Partition, global route: setup / fast hold / overflow cells
     - +0.099 / +0.054 ns / 42
     - +0.099 / +0.054 ns / 42
     - +0.147 / +0.051 ns / 69
   * - Partition, final stage: setup / fast hold (extracted)
     - +0.379 / +0.028 ns
     - +0.478 / +0.027 ns
     - +0.313 / +0.032 ns
   * - Top, global route: setup / fast hold / overflow cells
     - +0.224 / +0.108 ns / 3
     - +0.304 / +0.103 ns / 6
     - +0.104 / +0.075 ns / 6
   * - Top, final stage: setup / fast hold (extracted)
     - +0.542 / +0.076 ns
     - +0.490 / +0.052 ns
     - +0.123 / +0.022 ns
   * - Strict antenna check, partition
     - FAIL, 2 gates (211.2 worst)
     - FAIL, 3 gates (257.0 worst)
     - PASS
   * - Strict antenna check, top
     - FAIL, 3 sites (218.2 worst)
     - FAIL, 5 sites (257.0 worst, in a partition)
     - PASS

The placed partitions of C and D differ in 2 instances and read the same
figures up to global route, but their routes differ, and the final setup
by 0.1 ns. The placed partition of E2 differs from C's in 39 instances,
since the placement stage ran again on the new scripts (runs/repeat.rst).

Build C: sign-off
-----------------

Both sign-off runs of build C passed, with figures close to build B's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup, slow corner
     - +0.379 ns
     - +0.542 ns
   * - Sign-off hold, fast corner
     - +0.044 ns (shift; +0.046 ns func)
     - +0.066 ns (shift; +0.076 ns func)
   * - Power, typical corner, workload
     - 21.10 mW
     - 97.90 mW
   * - Cell area
     - 315,452 um2
     - 293,258 um2
   * - DRC run time
     - 573 s
     - 7,436 s
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

Flat timing passed (setup +0.379 ns at func slow, hold +0.066 ns at shift
fast), and so did the IR sum::

    ir_sum: PASS VDD: 0.056 + 0.926 = 0.982 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.070 + 0.215 = 0.285 % (at most 3.0 %)

The scan and reset simulations, the top's views and the floorplan checks
passed. The strict antenna check failed the partition at the end of
``make signoff`` (an SRAM address pin at 211.2 and ``seq_phase[2]`` at
205.0), and a run outside make on a copy of the top's GDS failed three sites
(runs/antenna.rst). ``make signoff`` ended::

    antenna_strict: FAIL mythen_leg: 18 markers on 4 gates, report .../build/antenna/mythen_leg/antenna_strict.lyrdb
    signoff: a check failed, see above
    make: *** [flow/signoff.mk:17: signoff] Error 1

It took 3 hours 27 minutes, of which the top's DRC took 124 minutes.

Build E2: sign-off
------------------

The build took 38 minutes: 13 for the partition, its views and GDS, and 25
for the top, of which its route stage took 19 with four antenna rounds. The
partition's sign-off run took 13 minutes and the top's 1 hour 55 minutes,
of which DRC took 116.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup, slow corner
     - +0.313 ns
     - +0.123 ns
   * - Sign-off hold, fast corner
     - +0.046 ns (func and shift)
     - +0.022 ns (func and shift)
   * - Clock slew, worst
     - 110 ps
     - 108 ps
   * - Power, typical corner, workload
     - 21.04 mW
     - 97.64 mW
   * - Static IR drop on VDD
     - 0.046%
     - 1.150%
   * - Cell area
     - 317,110 um2
     - 293,403 um2
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 6933 s
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's setup slack is 0.42 ns below build C's. Its worst path runs
inside the top, from ``g_leg[2].u_subtract.estimate[9]`` to
``cnv_clean2[8]``, through none of the new diodes' nets; which share of
the change the diodes cause and which the spread between builds was not
separated. Hold at the fast corner fell from +0.066 to +0.022 ns.

Flat timing, run into a folder of its own while the top's DRC ran, passed
in every mode and corner::

    flat_timing: func slow: SUMMARY setup WNS 0.123 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.149 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    flat_timing: func fast: SUMMARY setup WNS 1.641 ns, TNS 0.000 ns, 0 endpoints failing, hold WNS 0.022 ns, TNS 0.000 ns, 0 endpoints failing, 0 unannotated nets
    flat_timing: FLAT TIMING PASS

In ``make signoff`` the IR sum passed::

    ir_sum: PASS VDD: 0.046 + 1.150 = 1.196 % (at most 3.0 %)
    ir_sum: PASS VSS: 0.058 + 0.262 = 0.320 % (at most 3.0 %)

The strict antenna check passed both levels' GDS in separate runs
(runs/antenna.rst). The scan and reset simulations of both levels, the
top's views, the floorplan checks and the strict antenna check of both
levels then passed in ``make signoff``, which ended::

    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)
    signoff: both sign-off runs and the project's checks passed

It took 3 hours 18 minutes. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``), which is committed from this build.
The pictures ``doc/layout_top.png`` and ``doc/layout_leg.png`` were drawn
from its routed databases by ``make top-image-final`` and ``make
BLOCK=mythen_leg image-final``.

Not run or not checked
----------------------

* Build D had no sign-off run; its figures are the flow's.
* The strict antenna check of build C's top and of both levels of D ran by
  hand on copies of the layouts, beside the sign-off runs, and not in a
  ``make signoff``.
* Build E was stopped in its top's route stage, so its top has no figures.
