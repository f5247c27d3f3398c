The synchronizer check, and where the top's route slows down
============================================================

The floorplan check's miss in build R
-------------------------------------

``make signoff`` of build R (runs/route5.rst) failed only on the project's
floorplan check of the routed top::

    FAIL  chain_2: first stages not followed by their second stage ['u_reg_core.u_request_sync.stage1$_DFF_P_']; 286 flip-flops, then latch u_leg0[2] latch u_leg1[2] latch u_leg2[2] latch u_leg3[2], ends at scan_out[2]

The stitching had kept the pair together (``3_place.log``: "chain 2 holds
u_reg_core.u_request_sync.stage1$_DFF_P_ at 26 and its second stage at
27"). In the routed database the first stage's output net holds two delay
cells from hold repair and no flip-flop::

    u_reg_core.u_request_sync.stage1$_DFF_P_ u_reg_core.u_request_sync.stage1
        hold9236 sg13g2_dlygate4sd3_1 A
        hold9230 sg13g2_dlygate4sd3_1 A
        u_reg_core.u_request_sync.stage1$_DFF_P_ sg13g2_sdfrbpq_1 Q

``scripts/check_floorplan.py`` looked for the second stage on that net only.
At commit 2ea6c61 it follows buffers and delay cells from the first stage's
Q, as it already did along the chain. On build R's routed top it then
passes all nine chains and ``chain_cover``. The damaged-chain case
(``tests/cases/top_bad_chains.tcl``) gained a flip-flop in mid-chain renamed
as a first stage whose next flip-flop on the chain is not the one it feeds.
The check fails it on build R's routed top and on its placed partition::

    FAIL  chain_0: first stages not followed by their second stage ['u_damaged_middle.stage1']; 283 flip-flops, then latch u_leg0[0] latch u_leg1[0] latch u_leg2[0] latch u_leg3[0], ends at scan_out[0]
    FAIL  chain_0: first stages not followed by their second stage ['u_damaged_middle.stage1']; 219 flip-flops, ends at scan_out[0]

The design and its chains are unchanged. The delay cell in front of the
second stage's D pin shortens the request synchronizer's resolution time.
OpenSTA on build R's routed top (``6_final.odb`` with its slow-corner SPEF,
``report_checks -from`` each first stage's clock pin) reads::

    u_reg_core.u_request_sync.stage1   0.641 ns in hold9230, slack 5.721 ns of the 7.27 ns period
    u_reset_sync.stage1                no delay cell,        slack 6.349 ns
    u_reg_bridge.u_ack_sync.stage1     no delay cell,        slack 19.075 ns of 20 ns (reg_clk)
    u_reg_bridge.u_reset_sync.stage1   no delay cell,        slack 19.081 ns

The sign-off command's crossings check passed the layout. No mean time
between failures was computed for the 5.7 ns left; the README lists the
delay cell as a weakness.

Where build R's top route slowed down
-------------------------------------

The top's first detailed route in build R took 40 minutes, against about 10
in build F, and the antenna rounds after it 8 to 25 minutes each. The stage
log shows why: from iteration 8 on, the router worked on one region, on one
thread::

    [INFO DRT-0195] Start 8th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0267] cpu time = 00:17:39, elapsed time = 00:17:37, memory = 2310.96 (MB), peak = 2788.43 (MB)

To see where, the first detailed route of build R's top was run again on its
``5_1_grt.odb`` with the route stage's own steps, on seven threads, with a
violation report after every iteration (``detailed_route
-drc_report_iter_step 1``), and stopped during iteration 8. It repeated the
stage log's counts (11,766, 2,635, 2,253, 188, 152, 130, 130, 87). From
iteration 3 on, the violations lay in one patch, about 20 by 30 um, just
above ``u_leg1``'s north edge at x 1320 to 1345 um, y 960 to 990 um. After
iteration 7, 70 of the 87 were on Metal2, 66 of them shorts, 21 spacing::

    srcs: net:coef_rdata\[60\] net:net7095
    bbox = (1332.3850, 969.3350) - (1332.5750, 969.9250) on Layer Metal2

The patch holds part of a read multiplexer of the top (``a22oi``, ``nand2``
and ``nand4`` cells whose select nets, ``net7093`` and ``net7095``, each
reach eight or nine gates there), one of its inputs arriving from a buffer
600 um away, and 27 of the antenna diodes that the route stage puts beside
the gates that partitions drive (``flow/mythen_ec/partition_diodes.tcl``).
Counted in 20 um squares on ``5_1_grt.odb``, the square at x 1320 to 1340,
y 960 to 980 um held 90 signal pins and 278 um2 of cells in build R, against
58 pins and 167 um2 in build F, whose route converged in its first passes.
Other squares held more pins in both builds (up to 125 in build F) and
routed without trouble, so the pin count alone does not explain the patch.

An attempt: cell padding in the top's global placement
-------------------------------------------------------

The top's strip is about 27% full, so one site of padding on each side of
every cell in global placement (``place(padding)`` 1 in
``flow/mythen_ec/setup.tcl``, against 0) was tried as a way to thin out such
patches. Run X1 rebuilt the top from placement on build R's partition and
top floorplan (``make top-route``, seven threads), with no other change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build R
     - Run X1
   * - Placed, slow-corner WNS
     - +0.515 ns
     - +0.701 ns
   * - Global route, slow-corner WNS
     - +0.515 ns
     - +0.335 ns
   * - Global route, fast-corner hold
     - +0.151 ns
     - +0.151 ns
   * - Global-route overflow
     - 1 cell
     - 1 cell
   * - Square x 1320 to 1340, y 960 to 980 um
     - 90 pins, 12 diodes, 278 um2
     - 47 pins, 3 diodes, 194 um2

The detailed router then stopped at the end of its third pass, on a net that
it had left open::

    Error: history\[155\] 2 pin not visited #guides = 21
    Error: checkConnectivity break, net history\[155\]
    [ERROR DRT-0206] checkConnectivity error.

This is the router's own consistency check failing, not a rule of the
design. It was not followed up, and X1 says nothing about the route time.
The setting stays at 0, and the route time stays an open item.

Runs of ``make signoff`` after the check's repair
-------------------------------------------------

All three ran on seven threads (``NUM_THREADS`` 7, ``signoff run -j 4``).

* Build S: ``make signoff`` at commit 2ea6c61 in a fresh clone with an empty
  build folder, from 09:05 to 14:06 (5 hours 1 minute, beside the other
  runs). Its routed databases of both levels are equal byte for byte to
  build R's, and its ``runs/signoff.csv`` to build R's. The top's route again
  held 87 violations at iteration 7.
* Build R2: ``make signoff`` at commit 2ea6c61 in build R's folder. Every
  build stage's manifest matched, so only the sign-off runs and the
  project's checks ran, from 09:05 to 11:37.
* Build T: ``make signoff`` at commit a18dee7 with one line changed,
  ``set final(source) 5_2_eco`` in ``flow/mythen_leg/setup.tcl`` (committed
  in the run's own clone only). It ran in a copy of build R's folder in which
  run X2 (runs/eco.rst) had made the partition's ECO, so the partition's
  stages up to the GDS matched their manifests; the partition's views and
  the whole top were rebuilt, from 10:37 to 13:57.

Each ended::

    SIGNOFF PASS mythen_leg: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mythen_ec: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLOORPLAN PASS mythen_ec: 0 failed []
    antenna_strict: PASS mythen_ec: no antenna markers (limit 200, no diode counted below the layer that joins it)
    signoff: both sign-off runs and the project's checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Build S (and R2)
     - Build T, partition from its ECO
   * - Partition setup, slow corner
     - +0.278 ns
     - +0.278 ns
   * - Partition hold, fast corner, func / shift
     - +0.030 / +0.030 ns
     - +0.048 / +0.032 ns
   * - Partition cell area
     - 317,066 um2
     - 317,181 um2
   * - Top setup, slow corner
     - +0.703 ns
     - +0.553 ns
   * - Top hold, fast corner, func / shift
     - +0.084 / +0.070 ns
     - +0.113 / +0.069 ns
   * - Top cell area
     - 301,020 um2
     - 301,156 um2
   * - Top power, typical corner
     - 97.89 mW
     - 97.85 mW
   * - Flat timing, setup (func, slow) / hold (fast)
     - +0.479 / +0.036 ns
     - +0.479 / +0.069 ns
   * - IR sum on VDD
     - 0.052 + 0.764 = 0.817%
     - 0.052 + 0.905 = 0.957%

Build T's top route converged in its first passes (0 violations at
iteration 4) and took about 25 minutes with its antenna rounds, against 2
hours 10 minutes in builds R and S; its placement differs, since the
partition's views changed. Main keeps ``final(source)`` at ``5_route`` for
both levels: build T reused build R's partition stages rather than starting
from an empty folder, and no clean build of that setting has run. The next
clean ``make signoff`` can take it.
