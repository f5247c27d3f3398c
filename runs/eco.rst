Timing ECO on the routed databases
==================================

Runs: ``flow/lib/eco.tcl`` (stage ``5_2_eco``) on the partition's and the
top's routed databases of the fourth pass in runs/route2.rst, started directly
as the Makefile's recipe does, ``BLOCK=... NUM_THREADS=4 openroad -threads 4``.
The stage was not run through make. Extracted figures use the kit's rules with
the slow and fast capacitance scaled as in the final stage.

Cause
-----

The stage extracted parasitics on the routed database in its own session and
routed the same database afterwards. ``extract_parasitics`` rewrites every
net's wire in place: the 25.5 MB DEF of ``5_route.odb`` came out at 16.2 MB
after extraction, without the router's patches and with some access segments
joined on a slant. The script as first written stopped as recorded in
runs/route1.rst::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(443.52, 44.98) end=(442.08, 45.78), layer Metal2 on net net5155

Without the extraction in the session, the router reads every net back
without DRT-1010, so the SRAM and block pins were not the cause. With the
wires of the 1,182 nets on those pins dropped as well (the script at 8ecd6bf),
iteration 0 ended with 131,957 markers. Min Area follows from the dropped
patches, and the shorts lie on 0.2 um via pads between unrelated nets::

    Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4 Metal5
    Metal Spacing       95   5344      0    796      0    919     86
    Min Area             0  45288      0   7455      0   1075     20
    Short                0   3358      6  40348      5  23804   3174

The extraction did not reach the timer either, since ``extract_parasitics``
loads nothing until a SPEF is read. The stage repaired hold against timing
without wire parasitics (hold -0.193 ns slow, -0.091 ns fast, 54 endpoints),
and its report after routing still read a setup WNS of +1.250 ns.

A second fault showed once the first was fixed. The router reads a routed net
back without its tapers, so it applies the clock tree's double-spacing rule
(``CTS_NDR_0`` and ``CTS_NDR_1``, 0.36 um on Metal1 and 0.42 um on Metal2) right
up to each clock buffer pin. A plain ``detailed_route`` of the unchanged
``5_route.odb`` gave 142 markers, 109 on Metal1 and 33 on Metal2. Each one
involves a trunk net: 91 lie against a clock buffer's own shapes, and the rest
against the rails, other clock nets or signal wires beside them::

    violation type: Metal Spacing
        srcs: inst:clkbuf_3_0_0_core_clk_regs net:clknet_2_0_1_core_clk_regs
        bbox = (209.9800, 235.5700) - (210.2400, 235.8950) on Layer Metal1

The router then rerouted all 21 trunk nets. With the rules taken off, the same
run gave no markers and left every wire as it was.

Fix
---

``flow/lib/eco.tcl`` now reads the final stage's ``6_final_slow.spef`` and
``6_final_fast.spef``, which are extracted from the same ``5_route.odb``, and
stops if either is older than that database. ``make eco`` and ``make top-eco``
depend on the final stage for this reason. The stage saves ``5_2_eco.odb``
before extracting the result. It takes the clock tree's rules off during
detailed routing and restores them before saving. Only new and resized cells
are legalised, with the others locked. Antennas get up to three diode rounds
of their own. The stage fails on any routing or antenna marker, and
when any worst slack is lower than on ``5_route``.

Results
-------

.. list-table:: Detailed routing, markers after each iteration
   :header-rows: 1

   * - Run
     - Nets rerouted
     - Markers by iteration
     - Result
   * - Partition, script as first written
     - 127
     - none
     - DRT-1010 in iteration 0
   * - Partition, script at 8ecd6bf, limited to two iterations
     - 1,309
     - 131,957, 130,673
     - 130,673 (runs/route1.rst: 131,470 to 130,044, then DRT-0206)
   * - Partition, parasitics from the final stage, rules kept
     - 12
     - 160, 144, 144, 0
     - 0, with new wires on 40 existing nets (23 of them clock nets)
   * - Partition, fixed script
     - 12
     - 18, 2, 2, 0
     - 0, with new wires on 7 existing nets, no antenna marker
   * - Top, fixed script
     - 0
     - 0
     - 0

.. list-table:: Worst slack at extracted parasitics (ns)
   :header-rows: 1

   * - Partition
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``5_route`` (final stage's SPEF)
     - +0.266
     - +0.089
     - +0.025
   * - What the unchanged script timed (no wire parasitics)
     - +1.250
     - -0.193
     - -0.091
   * - Rules kept while routing
     - +0.264
     - +0.085
     - +0.046
   * - ``5_2_eco``
     - +0.266
     - +0.089
     - +0.048

Hold repair found 10 endpoints under the 0.05 ns margin (RSZ-0046) and added
six ``sg13g2_dlygate4sd3_1`` cells, on two write-mask nets to the SRAMs and
four partition inputs (the resizer's table reads 0 buffers). Cell area went from
466,808 to 466,906 um2, and no cell moved. The rerouted nets are the six new
nets and the six nets whose pins changed, and one neighbour (``_00203_``) got
a new wire. The 21 trunk nets kept their geometry and their rules. With the
rules kept, the router moved the trunk and the clock at ``gen_sram[1]``
arrived 3 ps later, which cost 2 ps of setup and 4 ps of slow-corner hold.

The stage took 2 min 43 s on the partition. Pin access took 1 min 6 s of
that, and routing took 1 min 24 s. At the top, fast-corner hold is +0.057 ns,
above the margin, so the repair changed nothing. The router's single iteration
found no marker, and setup (+0.162 ns) and hold (+0.233 and +0.057 ns) were
unchanged, in 2 min 14 s.

A trial with a 0.1 ns hold margin added 45 cells and rerouted 90 nets on the
partition (107, 35, 43 and 0 markers). It left one antenna marker, which one
diode round cleared. At the top, the same trial added 16 cells and rerouted
32 nets (37, 22, 34 and 0 markers). Every worst slack held or improved.

Not done
--------

* No ``signoff run`` on ``5_2_eco.odb`` in this record; the section below
  has one on the partition.
* The final stage and the GDS still read ``5_route.odb``, so the ECO is not
  in the hand-off (changed by the section below).
* The stage's input manifest (``flow/lib/inputs.tcl``) lists
  ``5_route.odb`` but not the final stage's SPEF files. A changed extraction
  in ``final.tcl`` therefore reruns the final stage but not the ECO (changed
  by the section below).
* The route stage's antenna rounds route the same database with the rules
  on, so they are expected to reroute the clock trunk too (1,997 markers after
  iteration 0 of the first round). That was not checked, and the stage was
  not changed.
* While the rules are off, rerouted nets get only the default spacing to the
  clock trunk.

The ECO in the hand-off
-----------------------

The ECO stage read the final stage's SPEF files, so the final stage could not
be written from the ECO's result. The commit after 2ea6c61 splits the
extraction off: a stage ``rc`` (``flow/lib/route_rc.tcl``, ``make route-rc``
and ``make top-route-rc``) extracts ``5_route.odb`` as the final stage does
and writes ``5_route_slow.spef`` and ``5_route_fast.spef``, which the ECO
stage reads and its manifest lists. Each level's setup names the database
that the final stage is written from, ``final(source)``: ``5_route``, as
before, or ``5_2_eco``. The final stage's manifest lists that database, and
the final stage stops on any other name. Both levels keep ``5_route``.

Run X2 checked both settings on build R's partition, in a copy of its build
folder, with ``NUM_THREADS`` 7:

* With ``5_route``, the final stage reran (its manifest gained the setting)
  and wrote a ``6_final.odb`` equal byte for byte to build R's, so the GDS
  stage did not rerun.
* With ``5_2_eco``, ``make BLOCK=mythen_leg gds`` ran ``rc``, the ECO, the
  final stage and the GDS::

      5_2_eco: 7 cells added, 0 resized
      5_2_eco: 14 nets to reroute
      5_2_eco: 0 detailed routing violations, 0 nets with antenna violations
      5_2_eco: slow setup WNS +292 ps, was +292 ps
      5_2_eco: slow hold WNS +167 ps, was +81 ps
      5_2_eco: fast hold WNS +53 ps, was +30 ps
      6_final: written from 5_2_eco.odb

  ``signoff run signoff/mythen_leg.toml --record`` on the result gave
  SIGNOFF PASS with 28 checks, DRC and LVS included:

  .. list-table::
     :header-rows: 1

     * - Figure
       - Build R
       - Run X2, ECO in the hand-off
     * - Setup, slow corner
       - +0.278 ns
       - +0.278 ns
     * - Hold, fast corner, func
       - +0.030 ns
       - +0.048 ns
     * - Hold, fast corner, shift
       - +0.030 ns
       - +0.032 ns
     * - Cell area
       - 317,066 um2
       - 317,181 um2
     * - Power, typical corner
       - 21.08 mW
       - 21.08 mW

The shift mode's hold moved by 2 ps only, since the flow's own constraints
leave ``scan_en`` free and the ECO repairs to them. The top was not rebuilt
on these partition views, so no top or flat-timing run has read them, and
the hand-off of this repository stays on ``5_route``.
