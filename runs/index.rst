Runs
====

Each row is one run that decided something. Figures are at the slow corner
with estimated parasitics unless the record says otherwise. A dash means the
run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``sram_trial.rst``
     - 2234383
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - ``leg16_place.rst``
     - 2234383
     - placement, global-route probe
     - +0.685
     - 0
     - -
     - 13,407
     - -
     - 380,725
   * - ``place12.rst``, mythen_leg
     - e06b4a0
     - placement, global-route probe
     - +0.542
     - 0
     - -
     - 78
     - -
     - 289,268
   * - ``place12.rst``, mythen_ec
     - e06b4a0
     - placement
     - -0.102
     - -0.104
     - -
     - -
     - -
     - 256,734
   * - ``place12.rst``, both levels after scan stitching
     - 2bed2f0
     - placement, global-route probe of the partition
     - +0.491 (leg), +0.278 (top)
     - 0, 0
     - -
     - 98 (leg)
     - -
     - 291,933 (leg), 256,961 (top)
   * - ``route1.rst``, pass 1, mythen_leg
     - 29f9f15
     - GDS, sign-off run
     - -1.189 (extracted)
     - -4.765
     - +0.046
     - 59
     - 1,194
     - 314,461
   * - ``route1.rst``, pass 1, mythen_ec
     - 29f9f15
     - GDS, sign-off run stopped in DRC
     - +0.414 (global route)
     - 0
     - +0.052 (global route)
     - 4
     - 6 (router)
     - -
   * - ``route1.rst``, pass 2, mythen_leg
     - 9f5b0c1
     - GDS, sign-off run
     - +0.281 (extracted)
     - 0
     - +0.030
     - 44
     - 0
     - 314,483
   * - ``route1.rst``, pass 2, mythen_ec
     - abe5ae6
     - GDS, sign-off run
     - -1.132 (extracted)
     - -14.54
     - met (sign-off); -0.021 (flat timing)
     - 2 (report), 0 (summary)
     - 0 (router), 4 shorts
     - -
   * - ``route2.rst``, pass 3, mythen_leg
     - 82f2f0c
     - GDS, sign-off run: SIGNOFF PASS
     - +0.390 (extracted)
     - 0
     - +0.022
     - 65
     - 0
     - 315,260
   * - ``route2.rst``, pass 3, mythen_ec
     - 82f2f0c
     - GDS, sign-off run: SIGNOFF PASS; flat timing fails
     - +0.518 (extracted)
     - 0
     - +0.071 (sign-off); -0.016 (flat timing)
     - 1 (report), 0 (summary)
     - 0
     - 291,830
   * - ``route2.rst``, pass 4, mythen_leg
     - ae98567
     - GDS, sign-off run: SIGNOFF PASS
     - +0.266 (extracted)
     - 0
     - +0.025
     - 40
     - 0
     - 315,340
   * - ``route2.rst``, pass 4, mythen_ec
     - ae98567
     - GDS, sign-off run: SIGNOFF PASS; flat timing passes
     - +0.162 (extracted)
     - 0
     - +0.051 (sign-off); +0.030 (flat timing)
     - 6 (report)
     - 0 (router)
     - 292,704 (global route)
   * - ``route3.rst``, build A, mythen_leg
     - 8ecd6bf
     - GDS, sign-off run: SIGNOFF PASS with ``--record`` (FAIL on record without it)
     - +0.644 (extracted)
     - 0
     - +0.033
     - 61
     - 0
     - 315,234
   * - ``route3.rst``, build A, mythen_ec
     - 8ecd6bf
     - GDS, sign-off run stopped in DRC after capacitance failed
     - -1.996 (global route); +0.428 (final stage)
     - -1.996 (global route)
     - +0.075 (final stage)
     - 1
     - 0 (router)
     - -
   * - ``route3.rst``, build B, mythen_leg
     - 6a39300 (stages), 169b6de (checks)
     - GDS, ``make signoff``: SIGNOFF PASS
     - +0.453 (extracted)
     - 0
     - +0.058
     - 72
     - 0
     - 315,288
   * - ``route3.rst``, build B, mythen_ec
     - 6a39300 (stages), 169b6de (checks)
     - GDS, ``make signoff``: SIGNOFF PASS; strict antenna check fails
     - +0.438 (extracted)
     - 0
     - +0.035 (sign-off); +0.059 (flat timing)
     - 1
     - 0
     - 293,935
   * - ``route4.rst``, build C, mythen_leg
     - a1b5f3b
     - GDS, ``make signoff``: SIGNOFF PASS; strict antenna check fails
     - +0.379 (extracted)
     - 0
     - +0.044
     - 42
     - 0
     - 315,452
   * - ``route4.rst``, build C, mythen_ec
     - a1b5f3b
     - GDS, ``make signoff``: SIGNOFF PASS; strict antenna check fails
     - +0.542 (extracted)
     - 0
     - +0.066
     - 3
     - 0
     - 293,258
   * - ``route4.rst``, build D, both levels
     - a1b5f3b
     - GDS, no sign-off run; strict antenna check fails both levels
     - +0.478 / +0.490 (final stage)
     - 0
     - +0.027 / +0.052 (final stage)
     - 42 / 6
     - 0 (router)
     - -
   * - ``route4.rst``, build E, mythen_leg
     - c4376fe
     - GDS, strict antenna check fails; build stopped in the top's route
     - +0.314 (final stage)
     - 0
     - +0.034 (final stage)
     - 69
     - 0 (router)
     - -
   * - ``route4.rst``, build E2, mythen_leg
     - b2115b9
     - GDS, ``make signoff``: SIGNOFF PASS; strict antenna check passes
     - +0.313 (extracted)
     - 0
     - +0.046
     - 69
     - 0
     - 317,110
   * - ``route4.rst``, build E2, mythen_ec
     - b2115b9
     - GDS, ``make signoff``: SIGNOFF PASS; strict antenna check passes
     - +0.123 (extracted)
     - 0
     - +0.022
     - 6
     - 0
     - 293,403
   * - ``route5.rst``, top global route on build E2's floorplan with the new repair settings
     - 7d65bc6
     - global route
     - +0.358
     - 0
     - +0.150
     - 1
     - -
     - 301,884 (global route)
   * - ``route5.rst``, build F, mythen_leg (build G the same)
     - 7d65bc6
     - GDS, SIGNOFF PASS
     - +0.534 (extracted)
     - 0
     - +0.008
     - 72
     - 0
     - 316,742
   * - ``route5.rst``, build F, mythen_ec
     - 7d65bc6
     - GDS, ``make signoff``: SIGNOFF PASS; every project check passes
     - +0.459 (extracted)
     - 0
     - +0.066
     - 1
     - 0
     - 301,624
   * - ``route5.rst``, build R, mythen_leg
     - a1bd9fa
     - GDS, SIGNOFF PASS
     - +0.278 (extracted)
     - 0
     - +0.030
     - 59
     - 0
     - 317,066
   * - ``route5.rst``, build R, mythen_ec
     - a1bd9fa
     - GDS, SIGNOFF PASS; ``make signoff`` fails on the floorplan check (chain 2)
     - +0.703 (extracted)
     - 0
     - +0.070
     - 1
     - 0
     - 301,020
   * - ``rebudget.rst``, build E2's partition with the final budgets
     - aa1efc6
     - sign-off timing checks only
     - +0.165 (extracted)
     - 0
     - +0.046
     - -
     - -
     - -
   * - ``signoff6.rst``, build S (clean), both levels
     - 2ea6c61
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.278 (leg), +0.703 (top), extracted
     - 0
     - +0.030 (leg), +0.070 (top)
     - 59 (leg), 1 (top)
     - 0
     - 317,066 (leg), 301,020 (top)
   * - ``signoff6.rst``, build T, partition handed off from its ECO
     - a18dee7 with the partition's ``final(source)`` at ``5_2_eco``
     - ``make signoff`` passed, partition stages reused from build R and run X2
     - +0.278 (leg), +0.553 (top), extracted
     - 0
     - +0.032 (leg), +0.069 (top)
     - 59 (leg), 4 (top)
     - 0
     - 317,181 (leg), 301,156 (top)
   * - ``signoff7.rst``, build U (clean), both levels, partition handed off from its ECO
     - 7f17ba7
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.283 (leg), +0.520 (top), extracted
     - 0
     - +0.032 (leg), +0.065 (top)
     - 52 (leg), 2 (top)
     - 0
     - 317,411 (leg), 301,154 (top)
   * - ``signoff7.rst``, build V, top with the fix of F-3 on build U's partition
     - 5a2cf05
     - top GDS (``make top-gds``), no sign-off run
     - +0.319 (top, global route estimate)
     - 0
     - +0.150 (top, global route estimate)
     - 2 (top)
     - 0
     - -
   * - ``signoff8.rst``, build W (clean), both levels
     - 290c7e8
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.283 (leg), +0.237 (top), extracted
     - 0
     - +0.032 (leg), +0.069 (top)
     - 52 (leg), 2 (top)
     - 0
     - 317,411 (leg), 301,884 (top)
   * - ``signoff8.rst``, build Y, top with the second-sample acknowledge compare, partition stages reused from build W
     - ec9f6cd
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.283 (leg), +0.184 (top), extracted
     - 0
     - +0.032 (leg), +0.003 (top)
     - 52 (leg), 1 (top)
     - 0
     - 317,411 (leg), 303,034 (top)
   * - ``signoff9.rst``, build Z, mended register bridge, top's final stage from its ECO
     - 40146c4
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.280 (leg), +0.526 (top), extracted
     - 0
     - +0.036 (leg), +0.068 (top)
     - 58 (leg), 1 (top)
     - 0
     - 317,522 (leg), 303,114 (top)
   * - ``signoff9.rst``, build Z2, the same with the budgets of the single rebudget from build Z
     - 80353cf
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.251 (leg), +0.397 (top), extracted
     - 0
     - +0.038 (leg), +0.072 (top)
     - 41 (leg), 1 (top)
     - 0
     - 317,629 (leg), 301,114 (top)
   * - ``signoff10.rst``, build Z3, register bridge loading the held fields only out of reset, bench with the reset spacing and the repeated write
     - 614bdf4 (layout), a948d70 (``make signoff``)
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.251 (leg), +0.291 (top), extracted
     - 0
     - +0.038 (leg), +0.034 (top)
     - 41 (leg), 2 (top)
     - 0
     - 317,629 (leg), 300,639 (top)
   * - ``signoff11.rst``, build Z4, register bridge with one register sampling the asserted reset, ECO stage that keeps an unchanged routed database
     - 71d1956 (top layout), 26c2bf1 (ECO, final and ``make signoff``)
     - ``make signoff`` passed: SIGNOFF PASS at both levels and every project check
     - +0.251 (leg), +0.322 (top), extracted
     - 0
     - +0.038 (leg), +0.068 (top)
     - 41 (leg), 2 (top)
     - 0
     - 317,629 (leg), 301,383 (top)

Other records: ``reset_offset.rst`` (RTL bench of a partition released a
cycle apart from the top), ``lanes.rst`` (lane count from the first synthesis),
``mutants.rst`` (mutant survivors and coverage), ``antenna.rst`` (the
strict antenna deck on both levels' GDS) and ``eco.rst`` (the timing ECO on
the routed databases). ``route3.rst`` records the two clean builds A and B,
``route4.rst`` builds C to E2, ``route5.rst`` builds F, G and R, ``signoff6.rst`` builds S, R2 and T and the
top route's slow patch, ``signoff7.rst`` build U with bare synchronizer nets,
``signoff8.rst`` builds W and Y, ``signoff9.rst`` builds Z and Z2, ``signoff10.rst`` build Z3, ``signoff11.rst`` build Z4,
``synchronizer.rst`` the synchronizers' MTBF, ``mutant_proofs.rst`` the
formal checks of the mutant survivors, ``stale_ack.rst`` fault F-3 and its
fix, ``reg_bridge_faults.rst`` the bench checks for the register-bridge
faults after resets, and
``repeat.rst`` where the builds stopped repeating and how they were made to
repeat. ``rebudget.rst`` moves the partition's port budgets once.
``flat_timing.rst`` (flat timing of the placed and first routed levels),
``top_scan.rst`` (the top's scan chains and lockup latches) and
``scan_sim.rst`` (scan shift simulations of the routed netlists) record the
project's own checks.
