Partition port rebudget
=======================

The partition's ports first had one budget each way: 4.36 ns of input and
output delay in functional mode (60% of the cycle to the top) and 16 ns in
shift mode, with -min 0 everywhere. The budgets in force were moved once from
there, by flat timing of build Z in all four contexts, for every port,
``core_rst_n`` in shift mode included (section Build Z below). Two earlier
moves, every bus from build E2 and then ``core_rst_n`` in shift mode from
build S, are recorded further down. The move from build Z replaced both.

Method
------

``scripts/flat_timing.tcl`` writes each partition port's worst setup slack
(slow corner) and hold slack (fast corner) in each of the four contexts.
``scripts/port_slack.tcl`` times the partition alone on the same netlist and
parasitics, with the constraints that its sign-off run read
(``timing/MODE/CORNER/effective.sdc``), which also give each port's budget
before the move. Since both sessions time the same paths inside the
partition, the top's share of a port in one context is the budget plus the
partition's own slack less the flat slack, and the most the partition can
give is the budget plus its own slack.

``scripts/rebudget.py`` takes, for each bus, the top's largest share over its
bits and the four contexts, and the partition's smallest limit over its bits,
and sets the new -max budget halfway between them. The -min budget stays
unless the top's hold share falls below it in some context. The script fails
if any bus has no room between the two, which would be a flat timing miss.

Build Z
-------

Build Z is ``make signoff`` at commit 40146c4, with the register bridge
mended and the budgets of the two earlier moves (runs/signoff9.rst). Its
partition and top sign-off timing runs (``signoff run --only timing``) gave
the netlists, parasitics and constraints for::

    make rebudget FLAT_LEG_OUT=.../st/mythen_leg FLAT_TOP_OUT=.../st/mythen_ec \
        REBUDGET_OUT=.../rebudget REBUDGET_FIRST=1 FLAT_JOBS=4

which took 4 minutes 53 seconds. ``REBUDGET_FIRST=1`` records the first
budget as the one before, since the top's share and the partition's limit do
not depend on the budget that the runs read. ``core_rst_n`` is bounded in
functional mode and split like a bus in shift mode. The two CSV files that
the run wrote are in ``runs/rebudget_z``, and ``scripts/apply_budgets.py``
wrote them into ``constraints/mythen_leg/func.sdc`` and ``shift.sdc`` and the
``[[timing.port]]`` entries of ``signoff/mythen_leg.toml`` (commit 80353cf).
Build Z2 is the layout of both levels with these budgets.

Budgets in ns, -max / -min. "Top" is the top's largest share and its
context, "partition" the partition's smallest limit, and "top hold" the top's
smallest hold share and its context. Functional mode:

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Before
     - After
     - Top
     - Partition
     - Top hold
   * - ``coef_ack``
     - output
     - 4.36 / 0.00
     - 5.06 / 0.00
     - 3.684 (u_leg3)
     - 6.442
     - 0.329 (u_leg1)
   * - ``coef_addr``
     - input
     - 4.36 / 0.00
     - 4.36 / 0.00
     - 3.268 (u_leg3)
     - 5.446
     - 0.239 (u_leg1)
   * - ``coef_rdata``
     - output
     - 4.36 / 0.00
     - 4.82 / 0.00
     - 3.824 (u_leg3)
     - 5.813
     - 0.209 (u_leg1)
   * - ``coef_req``
     - input
     - 4.36 / 0.00
     - 3.58 / 0.00
     - 0.990 (u_leg2)
     - 6.174
     - 0.134 (u_leg1)
   * - ``coef_wdata``
     - input
     - 4.36 / 0.00
     - 4.18 / 0.00
     - 2.764 (u_leg3)
     - 5.589
     - 0.258 (u_leg1)
   * - ``coef_write``
     - input
     - 4.36 / 0.00
     - 4.12 / 0.00
     - 2.538 (u_leg0)
     - 5.709
     - 0.426 (u_leg2)
   * - ``echo_est``
     - output
     - 4.36 / 0.00
     - 3.98 / -0.01
     - 1.639 (u_leg2)
     - 6.320
     - -0.004 (u_leg3)
   * - ``echo_valid``
     - output
     - 4.36 / 0.00
     - 5.18 / 0.00
     - 3.824 (u_leg3)
     - 6.533
     - 0.117 (u_leg3)
   * - ``scan_en``
     - input
     - 4.36 / 0.00
     - 4.36 / 0.00
     - none
     - none
     - none
   * - ``scan_in``
     - input
     - 4.36 / 0.00
     - 5.06 / 0.00
     - 4.409 (u_leg3)
     - 5.713
     - 3.724 (u_leg1)
   * - ``scan_out``
     - output
     - 4.36 / 0.00
     - 5.71 / 0.00
     - 5.464 (u_leg3)
     - 5.960
     - 0.039 (u_leg1)
   * - ``seq_phase``
     - input
     - 4.36 / 0.00
     - 4.27 / 0.00
     - 3.064 (u_leg3)
     - 5.482
     - 0.216 (u_leg0)
   * - ``seq_slot``
     - input
     - 4.36 / 0.00
     - 4.25 / 0.00
     - 2.762 (u_leg3)
     - 5.730
     - 0.213 (u_leg0)
   * - ``seq_start``
     - input
     - 4.36 / 0.00
     - 4.29 / 0.00
     - 2.480 (u_leg3)
     - 6.106
     - 0.329 (u_leg0)
   * - ``test_mode``
     - input
     - 4.36 / 0.00
     - 4.36 / 0.00
     - none
     - none
     - none
   * - ``upd_enable``
     - input
     - 4.36 / 0.00
     - 3.83 / 0.00
     - 2.211 (u_leg3)
     - 5.457
     - 0.280 (u_leg1)
   * - ``upd_sign``
     - input
     - 4.36 / 0.00
     - 4.08 / 0.00
     - 2.413 (u_leg3)
     - 5.740
     - 0.237 (u_leg0)
   * - ``upd_step``
     - input
     - 4.36 / 0.00
     - 3.85 / 0.00
     - 1.985 (u_leg3)
     - 5.705
     - 0.154 (u_leg1)
   * - ``win_filter``
     - input
     - 4.36 / 0.00
     - 4.20 / 0.00
     - 3.507 (u_leg0)
     - 4.894
     - 0.097 (u_leg1)
   * - ``win_update``
     - input
     - 4.36 / 0.00
     - 4.59 / 0.00
     - 3.461 (u_leg0)
     - 5.719
     - 0.137 (u_leg1)

Shift mode:

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Before
     - After
     - Top
     - Partition
     - Top hold
   * - ``coef_ack``
     - output
     - 16.00 / 0.00
     - 21.43 / 0.00
     - 3.684 (u_leg3)
     - 39.172
     - 0.329 (u_leg1)
   * - ``coef_addr``
     - input
     - 16.00 / 0.00
     - 20.72 / 0.00
     - 3.268 (u_leg3)
     - 38.176
     - 0.239 (u_leg1)
   * - ``coef_rdata``
     - output
     - 16.00 / 0.00
     - 21.18 / 0.00
     - 3.824 (u_leg3)
     - 38.543
     - 0.209 (u_leg1)
   * - ``coef_req``
     - input
     - 16.00 / 0.00
     - 19.95 / 0.00
     - 0.990 (u_leg2)
     - 38.904
     - 0.134 (u_leg1)
   * - ``coef_wdata``
     - input
     - 16.00 / 0.00
     - 20.54 / 0.00
     - 2.764 (u_leg3)
     - 38.319
     - 0.258 (u_leg1)
   * - ``coef_write``
     - input
     - 16.00 / 0.00
     - 20.49 / 0.00
     - 2.538 (u_leg0)
     - 38.439
     - 0.426 (u_leg2)
   * - ``core_rst_n``
     - input
     - 16.00 / 0.00
     - 28.26 / 0.00
     - 17.400 (u_leg0)
     - 39.127
     - 0.228 (u_leg2)
   * - ``echo_est``
     - output
     - 16.00 / 0.00
     - 20.34 / -0.01
     - 1.639 (u_leg2)
     - 39.050
     - -0.004 (u_leg3)
   * - ``echo_valid``
     - output
     - 16.00 / 0.00
     - 21.54 / 0.00
     - 3.824 (u_leg3)
     - 39.263
     - 0.117 (u_leg3)
   * - ``scan_en``
     - input
     - 16.00 / 0.00
     - 16.00 / 0.00
     - none
     - none
     - none
   * - ``scan_in``
     - input
     - 16.00 / 0.00
     - 29.61 / 0.00
     - 20.774 (u_leg3)
     - 38.443
     - 20.089 (u_leg1)
   * - ``scan_out``
     - output
     - 16.00 / 0.00
     - 29.77 / 0.00
     - 20.840 (u_leg0)
     - 38.690
     - 0.039 (u_leg1)
   * - ``seq_phase``
     - input
     - 16.00 / 0.00
     - 20.64 / 0.00
     - 3.064 (u_leg3)
     - 38.212
     - 0.216 (u_leg0)
   * - ``seq_slot``
     - input
     - 16.00 / 0.00
     - 20.61 / 0.00
     - 2.762 (u_leg3)
     - 38.460
     - 0.213 (u_leg0)
   * - ``seq_start``
     - input
     - 16.00 / 0.00
     - 20.66 / 0.00
     - 2.480 (u_leg3)
     - 38.836
     - 0.329 (u_leg0)
   * - ``test_mode``
     - input
     - 16.00 / 0.00
     - 16.00 / 0.00
     - none
     - none
     - none
   * - ``upd_enable``
     - input
     - 16.00 / 0.00
     - 20.20 / 0.00
     - 2.212 (u_leg3)
     - 38.188
     - 0.280 (u_leg1)
   * - ``upd_sign``
     - input
     - 16.00 / 0.00
     - 20.44 / 0.00
     - 2.413 (u_leg3)
     - 38.470
     - 0.237 (u_leg0)
   * - ``upd_step``
     - input
     - 16.00 / 0.00
     - 20.21 / 0.00
     - 1.985 (u_leg3)
     - 38.435
     - 0.154 (u_leg1)
   * - ``win_filter``
     - input
     - 16.00 / 0.00
     - 20.57 / 0.00
     - 3.507 (u_leg0)
     - 37.624
     - 0.097 (u_leg1)
   * - ``win_update``
     - input
     - 16.00 / 0.00
     - 20.95 / 0.00
     - 3.461 (u_leg0)
     - 38.449
     - 0.137 (u_leg1)

``scan_en`` and ``test_mode`` are held by case analysis in both modes and
keep the first budget. ``core_rst_n`` keeps its functional bound of 2.91 ns
(``set_max_delay``). The tightest bus is ``scan_out`` in functional mode, with
0.25 ns for each level. ``echo_est`` needs a -min of -0.01 ns for ``u_leg3``.

Build E2, functional mode
-------------------------

Budgets in ns, -max / -min. "Top" is the top's largest share and its
context, "partition" the partition's smallest limit, and "top hold" the top's
smallest hold share and its context.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Before
     - After
     - Top
     - Partition
     - Top hold
   * - ``win_filter``
     - input
     - 4.36 / 0.00
     - 3.95 / 0.00
     - 2.743 (u_leg3)
     - 5.156
     - 0.212 (u_leg1)
   * - ``win_update``
     - input
     - 4.36 / 0.00
     - 4.41 / 0.00
     - 3.083 (u_leg3)
     - 5.728
     - 0.206 (u_leg1)
   * - ``seq_slot``
     - input
     - 4.36 / 0.00
     - 3.86 / 0.00
     - 2.069 (u_leg3)
     - 5.645
     - 0.126 (u_leg0)
   * - ``seq_start``
     - input
     - 4.36 / 0.00
     - 4.18 / 0.00
     - 2.245 (u_leg3)
     - 6.118
     - 0.367 (u_leg1)
   * - ``seq_phase``
     - input
     - 4.36 / 0.00
     - 4.15 / 0.00
     - 2.825 (u_leg3)
     - 5.468
     - 0.201 (u_leg0)
   * - ``upd_enable``
     - input
     - 4.36 / 0.00
     - 3.91 / 0.00
     - 2.171 (u_leg3)
     - 5.647
     - 0.175 (u_leg1)
   * - ``upd_sign``
     - input
     - 4.36 / 0.00
     - 3.80 / 0.00
     - 1.878 (u_leg2)
     - 5.712
     - 0.156 (u_leg0)
   * - ``upd_step``
     - input
     - 4.36 / 0.00
     - 3.60 / 0.00
     - 1.491 (u_leg0)
     - 5.701
     - 0.173 (u_leg2)
   * - ``coef_req``
     - input
     - 4.36 / 0.00
     - 3.70 / 0.00
     - 1.283 (u_leg0)
     - 6.124
     - 0.121 (u_leg1)
   * - ``coef_write``
     - input
     - 4.36 / 0.00
     - 3.96 / 0.00
     - 2.218 (u_leg3)
     - 5.698
     - 0.473 (u_leg1)
   * - ``coef_addr``
     - input
     - 4.36 / 0.00
     - 4.30 / 0.00
     - 2.884 (u_leg3)
     - 5.708
     - 0.291 (u_leg1)
   * - ``coef_wdata``
     - input
     - 4.36 / 0.00
     - 4.50 / 0.00
     - 3.379 (u_leg3)
     - 5.624
     - 0.255 (u_leg1)
   * - ``coef_ack``
     - output
     - 4.36 / 0.00
     - 4.95 / 0.00
     - 3.871 (u_leg3)
     - 6.027
     - 0.358 (u_leg1)
   * - ``coef_rdata``
     - output
     - 4.36 / 0.00
     - 4.65 / 0.00
     - 3.744 (u_leg3)
     - 5.560
     - 0.231 (u_leg1)
   * - ``echo_est``
     - output
     - 4.36 / 0.00
     - 3.90 / -0.03
     - 1.556 (u_leg2)
     - 6.244
     - -0.028 (u_leg3)
   * - ``echo_valid``
     - output
     - 4.36 / 0.00
     - 5.19 / 0.00
     - 3.853 (u_leg2)
     - 6.520
     - 0.109 (u_leg2)
   * - ``scan_in``
     - input
     - 4.36 / 0.00
     - 5.09 / 0.00
     - 4.454 (u_leg3)
     - 5.734
     - 3.679 (u_leg0)
   * - ``scan_out``
     - output
     - 4.36 / 0.00
     - 5.68 / 0.00
     - 5.523 (u_leg3)
     - 5.845
     - 0.003 (u_leg2)

The far end ``u_leg3`` sets the top's share of most buses, as the plan
expected for the window bus. Two first budgets were too small for the top.
The scan ports' paths in the top run through a lockup latch, so the top takes
4.45 ns before ``scan_in`` and 5.52 ns after ``scan_out``, and ``echo_est``
must be held 0.028 ns past the partition's clock at ``u_leg3``. Flat timing
met both, because the partition's own paths were faster than their budgets,
but the partition's sign-off run did not hold them to what the top needs.
``scan_out`` is now the tightest bus, with 0.16 ns for each level.

``scan_en`` and ``test_mode`` are held by case analysis in this mode and keep
4.36 ns. ``core_rst_n`` keeps its bound of 2.91 ns (``set_max_delay``), and
``core_clk`` has no budget.

Build E2, shift mode
--------------------

The same rule moved every data bus from 16 ns to between 19.96 and 21.55 ns,
``scan_in`` to 29.64 ns and ``scan_out`` to 29.73 ns, and ``echo_est``'s
-min to -0.03 ns as in functional mode. The top's share of a chain path is
20.8 to 20.9 ns, since the lockup latch adds half a shift cycle, so the first
budget of 16 ns was too small for it. ``scan_en``, ``test_mode`` and
``core_rst_n`` keep 16 ns. The script treats ``core_rst_n`` as bounded in
both modes, so its shift budget was not computed.

These budgets stood in ``constraints/mythen_leg/func.sdc`` and
``shift.sdc`` from commit aa1efc6 until the move from build Z, each bus with
its own ``[[timing.port]]`` entry in ``signoff/mythen_leg.toml``.

Check on build E2
-----------------

With the new constraints and configuration copied into the clone of build
E2, ``signoff run signoff/mythen_leg.toml --only timing`` passed all eight
timing checks on the unchanged partition layout::

    figures: period_ns=7.27 setup_slack_ns=0.16481 hold_slack_ns=0.045663 timed_endpoints=7983 exceptions=6 excepted_endpoints=4 max_delays_ns=2.91

Setup fell from +0.313 to +0.165 ns, on ``scan_out`` as computed above.

Build R
-------

Build R of runs/route5.rst is the first with the budgets of build E2. Flat timing of
its sign-off runs passed in every mode and corner (setup +0.479 ns, hold
+0.036 ns), and ``make rebudget REBUDGET_OUT=build/lead/rebudget`` on them,
run beside the top's sign-off run, shows how much of each budget the two
levels use. The buses were not moved again until build Z. The tightest buses in
functional mode, in ns:

.. list-table::
   :header-rows: 1

   * - Bus
     - Budget
     - Top's share (context)
     - Left to the top
     - Left to the partition
   * - ``scan_out``
     - 5.68
     - 5.319 (u_leg3)
     - 0.361
     - 0.278
   * - ``scan_in``
     - 5.09
     - 4.501 (u_leg3)
     - 0.589
     - 0.624
   * - ``win_filter``
     - 3.95
     - 3.276 (u_leg0)
     - 0.674
     - 0.951
   * - ``coef_addr``
     - 4.30
     - 3.516 (u_leg3)
     - 0.784
     - 1.184

Every other bus has more than 0.8 ns left on each side, and every shift-mode
bus more than 8.7 ns. One hold budget is exceeded. The top needs
``echo_est`` held 0.039 ns past the partition's clock at ``u_leg3``, 9 ps more
than its -min budget of -0.03 ns. The partition's own hold slack on
``echo_est`` is +0.092 ns or more, so flat timing passes, but the budget does
not cover build R's top on this bus.

Core reset in shift mode
------------------------

``scripts/rebudget.py`` had left ``core_rst_n`` out of both modes, since a
``set_max_delay`` bounds it in functional mode. In shift mode it is timed as a
port, so ``make rebudget`` now splits it there like a bus. Run on the sign-off
runs of build S (``make rebudget REBUDGET_OUT=build/rebudget_s FLAT_JOBS=3``,
5 minutes 50 seconds), it printed::

    rebudget: core_rst_n: -max 16.00 -> 28.29 ns (top 17.438 in u_leg3, partition up to 39.135), -min 0.00 -> 0.00 ns

The top's input delay of 16 ns at its own port plus the reset's run across
the die to ``u_leg3`` came to 17.44 ns, more than the first budget. Flat
timing had passed, as the partition's path from the pin is short. The shift
budget is now 28.29 ns in ``constraints/mythen_leg/shift.sdc``, with its own
``[[timing.port]]`` entry. With these files copied into the clone of build S,
``signoff run signoff/mythen_leg.toml --only timing`` passed all eight timing
checks (SIGNOFF PARTIAL, as only timing ran), and so did the same run on
the clone of build U (runs/signoff7.rst). ``make rebudget
REBUDGET_OUT=build/rebudget_u FLAT_JOBS=3`` on build U gave the top's share
of ``core_rst_n`` in shift mode as 17.497 ns (in ``u_leg0``), and its hold
share of ``echo_est`` as +0.081 ns (in ``u_leg1``), so build U meets the
``echo_est`` -min budget of -0.03 ns that builds R and S exceeded. The other shift budgets in the
same run moved by less than 0.62 ns and were left as they are.

Not checked
-----------

* The rule splits the slack of the worst bit of each bus. A bus whose bits
  differ widely, such as ``scan_in``, gives some bits more than half.
* The flat sessions give ``report_checks``-style worst paths through each
  pin. A port path whose worst flat path and worst partition path end on
  different registers would make the top's share wrong. The check on build
  E2 above, and flat timing of the next build, test the result.
