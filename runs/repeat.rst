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
   * - The dumping copies run directly, five runs (three of the full copy, two of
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
differ between checkouts, and these runs stopped there.

At a fixed path
---------------

Tcl keeps each file name that a script opens in its absolute form, and copies
the environment into its ``env`` array, so both the checkout's path and the
environment shape the process's memory. Two further probes ran the placement
stage from the same ``2_floorplan.odb`` of build E2 in two clones, at
``/var/cache/rp1`` and at a path 43 characters longer, on one thread:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - ``env -i`` with a fixed set of variables, twice in each clone
     - each clone repeats itself, the two clones differ
   * - The same, with the clone bound at ``/run/mythen-place`` in a private
       mount namespace (``unshare -m``) and the stage run from there
     - ``3_place.odb`` byte for byte the same in both clones

``flow/fixed_path.sh`` now runs every OpenROAD stage so, bound at
``/run/mythen-flow`` with only ``PATH``, the kit and flow roots and the
stage's own variables set. The stages that repair timing (placement, clock
tree and global route) run on one thread, the others on ``NUM_THREADS``.

Builds F and G
~~~~~~~~~~~~~~

Two clean builds of commit 7d65bc6 ran side by side, build F (``make
signoff`` in ``/var/cache/mythen-f``) and build G (``make signoff-build`` in
``/var/cache/mythen-build-g-longer-path``), each on seven threads. Every
stage database of both levels came out byte for byte the same:
``1_synth.v``, ``2_floorplan.odb`` to ``6_final.odb``, the netlists, the DEF
and the partition's LEF and Liberty views. For example::

    a0a9293503c5a64cd6bda486301f344f  mythen_leg/5_route.odb
    ead4264e518e3c6b99f1cffcfe190a05  mythen_ec/5_route.odb

The SPEF files differed only in their ``*DATE`` line, and the GDS files only
in the time stamps of their library and structure records (190 records of
the top's 6,212,770). Commit aa1efc6 writes the GDS without time stamps.

Each build took 38 minutes, as build E2 did on seven threads throughout.
The partition's global route took 3 minutes on one thread, against 71 s in
E2.

Two clean builds of one commit in different folders thus gave the same
layout, so a build that differs from the record points to a changed input
rather than to the tool.

Not checked
-----------

* Only builds on this machine, with the same tools and ``PATH``, were
  compared. Another OpenROAD build, another kit release or another
  ``PATH`` can change the result.
* Where ``unshare -m`` is refused, ``flow/fixed_path.sh`` says so and runs
  the stage in place, and the result can then follow the checkout's path.
* Where inside ``repair_design`` the order enters was not traced in the
  tool's source.
