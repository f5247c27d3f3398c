Where the builds stop repeating
===============================

Two clean builds at commit 6a39300 placed the partition differently
(runs/route3.rst), although synthesis and the floorplan gave the same files.
These runs find the step. All read the same ``2_floorplan.odb`` of the
partition (MD5 ``5bc2b78b``), from build C at commit a1b5f3b
(runs/route4.rst); its ``1_synth.v`` (``bd5925a6``) and floorplan were
made again in a second checkout and came out byte for byte the same. The
tools were OpenROAD 26Q2 and Yosys 0.69.

Method
------

The placement stage ``flow/lib/place.tcl`` was copied outside the
repository with one change: after global placement (with the scan
stitching that follows it), after ``repair_design``, after the first
``detailed_placement`` and at the end, it writes every instance's name,
master, location and orientation to a text file. A second copy stops after
``repair_design``. Two runs are compared by the number of instances whose
line differs. The placement stage itself (``make BLOCK=mythen_leg place``)
was compared the same way, from its saved ``3_place.odb``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - After global placement
     - After ``repair_design``
   * - ``make place``: clean checkout, second checkout, second checkout again
     - 7
     - same in all (from the probe runs below)
     - 18 to 39 instances differ between each two of the three saved
       placements
   * - ``make place`` with the dumping copy, twice, same checkout
     - 7
     - same
     - 4 differ
   * - The dumping copies by hand, five runs (three of the full copy, two of
       the short one), same checkout
     - 7
     - same
     - 1 of the 5 differs from the first by 2 instances
   * - Same, with ``set_thread_count 1`` around ``repair_design`` only, six runs
     - 7
     - same
     - 1 of the 6 differs by 2
   * - Same, with ``MALLOC_ARENA_MAX=1``, six runs
     - 7
     - same
     - 3 of the 6 differ from the first by 2
   * - Full copy under ``setarch -R`` (no address randomisation), four runs
     - 7
     - same
     - 1 of the 4 differs by 2 (at the end of the stage)
   * - ``-threads 1``: the full copy three times, the short copy twice
     - 1
     - same
     - each copy repeats itself, but the two copies differ by 12 instances
   * - ``-threads 1``: the full copy in a checkout at a longer path
     - 1
     - same
     - 2 differ from the same copy in the first checkout

The differences are fanout buffers placed elsewhere, pairs of new buffers
that swap places, and flip-flops beside them that trade places in
legalization, for example::

    < fanout5515 sg13g2_buf_1 76800 117180 MX
    > fanout5515 sg13g2_buf_1 116640 113400 R0

Cause
-----

Global placement repeated in every run. ``repair_design`` after it did not:
its result follows the process's memory layout. With one thread it repeats
for the same command, script and folder, but a script of another name or a
checkout at another path changes it. With seven threads it also changes
from one run to the next, even with address randomisation off, with one
malloc arena, or with the repair itself on one thread, so the threaded
steps before it (timing-driven placement and the parasitic estimates)
leave a layout that differs from run to run. The few instances that differ
then grow into different clock trees and routes, and each clean build gives
other figures: build A and B of runs/route3.rst differed by 0.19 ns of
partition setup. The step is in OpenROAD, and no setting tried here made a
build repeat in another folder.

The stage takes 32 s at one thread and 31 s at seven on this machine, so
running the placement at one thread would cost nothing, but it would still
differ between checkouts. The flow is left as it is, and every ``make
signoff`` records its own figures (``--record``).

Not checked
-----------

* The other stages were not probed this way. A rerun of the top's global
  route from the same database did repeat once (runs/route3.rst).
* Where inside ``repair_design`` the order enters was not traced in the
  tool's source.
