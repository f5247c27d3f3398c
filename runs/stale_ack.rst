Stale acknowledge after a core reset
====================================

The formal check of the register bridge's ``ack_low`` survivor
(runs/mutant_proofs.rst) refuted the written argument that no legal
stimulus shows it. Its counterexamples assume a register cycle of only 1.5
to 2 core cycles, which the specified clocks (20 ns against 7.27 ns) do not
give. A bench run built from the same hazard at the specified clocks,
``+test=stale_ack``, then showed a fault in the frozen RTL itself.

Case
----

Request B is raised during a core reset of minimum length and dropped by the
host before its acknowledge reaches ``reg_ack``, which the specification
allows because a reset came during B's life. Request C follows at once with
the other tag. If the core reset is released 9 to 24 ns before B falls, the
core leaves reset as B falls, still sees B high in its request synchronizer,
executes B and raises a short acknowledge. It then answers C, and with that
edge ``ack_tag`` takes C's tag. B's acknowledge is still in the register
side's two-stage synchronizer at that point. The register side had seen the
synchronized acknowledge low since C rose, and it read ``ack_tag``
unsynchronized, so B's acknowledge matched C. ``reg_ack`` rose, fell while C
was still requested and rose again for C's own acknowledge.

The run sweeps the core phase at B's fall over four quarters of a cycle and
the release of the core reset from 0 to 26 quarter cycles before B's fall,
108 sequences in all, with a read of another address as C. C is held three
cycles past its acknowledge, and the run fails if ``reg_ack`` falls while C
is requested or if C's read returns the wrong data.

Before the fix, ``signoff run signoff/mythen_ec.toml --only bench`` on the
RTL of commit 461c9ad with the new run::

    FAIL  bench        15 of 16 items passed, 35 s
        fail run/test=stale_ack,seed=12: BENCH FAIL at 5183.170 ns (core edge 713): stale acknowledge: reg_ack fell 1 cycles after it rose, with the read of 815 still requested (core reset released 9.09 ns before B fell, core phase 0.54 ns)

Fix
---

The RTL freeze allows a change for a failing test. ``ec_reg_bridge`` now
takes ``ack_tag`` through its own ``mythen_sync`` (``u_ack_tag_sync``)
beside the acknowledge's, and matches an acknowledge only with the tag of
the same register-clock sample. The core changes the tag only on the edge
that raises its acknowledge, so B's acknowledge, which fell before C was
answered, crosses with B's tag and is refused. At the edge where C's
acknowledge rises, the two synchronizers can resolve a cycle apart, which
delays ``reg_ack`` by one cycle and does not raise it early.

The sign-off configuration lists ``ack_tag`` as a synchronized crossing, and
only the read data stay qualified by the acknowledge. The floorplan check
counts five synchronizers in the top.

After the fix::

    PASS  bench        16 of 16 items passed, 30 s

``make bench-lanes16`` passes the same 16 items at 16 lanes.

Not checked
-----------

* No layout with the fix has been built or signed off. Build U
  (runs/signoff7.rst) is the last signed-off layout, at commit 7f17ba7,
  without the new synchronizer.
* The mean time between failures of ``u_ack_tag_sync`` has not been
  computed, since it needs the routed slack of its first stage.
* The formal harness of runs/mutant_proofs.rst was not rerun on the fixed
  bridge.

Later runs
----------

The fix above was signed off in build W (runs/signoff8.rst), and the MTBF
of ``u_ack_tag_sync`` is in ``make mtbf``. The formal harness, rerun on this
bridge with clock edges placed in time and the tag crossing up to a core
period later than the acknowledge, found ``reg_ack`` for a request that the
core had not finished (runs/mutant_proofs.rst). Commit ec9f6cd therefore
compares the tag only on the second sample of a high acknowledge, and build
Y signed off that commit. ``stale_ack`` passes on it.
