Synchronizer mean time between failures
=======================================

Every stage of the design's synchronizers is mapped to ``sg13g2_sdfrbpq_1``
(``6_final.v`` of both levels in build S). Its metastability was
characterized with ngspice 45 on the kit's own schematic netlist of the cell
(``libs.ref/sg13g2_stdcell/spice``) and the kit's PSP models
(``cornerMOSlv.lib``), read in place under ``$PDK_ROOT/ihp-sg13g2``. The
decks run from the kit's ``libs.tech/ngspice`` directory, so that ngspice
reads the kit's ``.spiceinit``, which loads the OSDI models and sets the
source path. Every synchronizer meets the target of 1e4 years at the slow
corner, the request synchronizer with its delay cell by a factor of about
4e6.

Method
------

``scripts/mtbf/mtbf.py`` fills the deck template ``scripts/mtbf/flop.sp``
for each run and writes the generated decks and ngspice logs to
``build/mtbf/``. A first clock edge sets the old state. The event
then starts at a given offset ahead of the second clock edge. Three events
are characterized: D rising, D falling, and ``RESET_B`` released with D held
high, which is how ``u_reg_bridge.u_reset_sync`` leaves reset. Clock, D and
``RESET_B`` are ideal ramps of 100 ps, and ``SCE`` is held low.

.. list-table::
   :header-rows: 1

   * - Corner
     - Models
     - Supply
     - Temperature
     - Q load
   * - Slow (Liberty ``slow_1p08V_125C``)
     - ``mos_ss``
     - 1.08 V
     - 125 C
     - 5.09 fF
   * - Typical
     - ``mos_tt``
     - 1.2 V
     - 25 C
     - 5.27 fF

The Q load is the D pin capacitance of the cell in the corner's Liberty
(2.595 and 2.770 fF) plus 2.5 fF for the wire. In the slow SPEF of build S
the five stage-to-stage nets carry 0.56 to 2.48 fF of wire. The routed
netlist also connects the second stage's ``SCD`` pin to that net, which the
load leaves out. A check at the slow corner with D falling showed that the
load moves only the nominal delay. Fitted over five offsets from 1 fs to
100 fs, 7.80 fF (D, ``SCD`` and wire) gave a tau of 105.884 ps and a T0 of
69.218 ps, and 15 fF gave 105.888 ps and 69.231 ps.

For each corner and event the script finds the nominal clock-to-Q with the
event 1 ns ahead of the clock. It then bisects the offset in 34 steps to the
balance point, to within 1e-19 s, and sweeps 21 offsets from 1 fs to 100 ps
past it. Tau is the negative slope of a least-squares line of clock-to-Q
against ln(offset) over the nine points from 1 fs to 100 fs, where clock-to-Q
exceeds its nominal value by at least 0.57 ns at the slow corner. T0 is twice
the offset at which that line meets the nominal clock-to-Q, since the window
is taken as equal on both sides of the balance point. The mean time between
failures is then::

    MTBF = exp(t_r / tau) / (T0 * f_clock * f_data)

where t_r is the setup slack of the first stage to second stage path at the
slow corner. That slack already counts the nominal clock-to-Q, the second
stage's setup time and the clock uncertainty, so a failure is a clock-to-Q
longer than its nominal value by more than t_r. The script fails a fit whose
largest residual exceeds 2% of tau, and the residuals were 0.36 to 0.72 ps.
A rerun of the slow D rising case with a maximum time step of 1 ps changed
clock-to-Q by at most 3 fs.

Fits
----

The command was run from the checkout's root::

    python3 scripts/mtbf/mtbf.py

It made 342 ngspice runs, three at a time, in 3 minutes 56 seconds. Each
synchronizer takes the worse of its events, which for data is D falling,
since its window is wider.

.. list-table::
   :header-rows: 1

   * - Corner
     - Event
     - Nominal clock-to-Q
     - Tau
     - T0
   * - Slow
     - D rising
     - 305.93 ps
     - 105.508 ps
     - 47.121 ps
   * - Slow
     - D falling
     - 309.08 ps
     - 105.875 ps
     - 69.168 ps
   * - Slow
     - ``RESET_B`` released
     - 305.92 ps
     - 105.470 ps
     - 47.269 ps
   * - Typical
     - D rising
     - 198.99 ps
     - 56.587 ps
     - 26.429 ps
   * - Typical
     - D falling
     - 203.59 ps
     - 56.755 ps
     - 39.544 ps
   * - Typical
     - ``RESET_B`` released
     - 199.26 ps
     - 56.574 ps
     - 26.467 ps

The D falling fits rest on measurements such as these, at the nominal
offset of 1 ns, 1 fs past the balance point and 100 fs past it::

    slow_data_fall_0002.sp  .param supply=1.08 edge=3n offset=1e-09 ramp=100p
    tcq                 =  3.090784e-10 targ=  3.359078e-09 trig=  3.050000e-09
    slow_data_fall_0114.sp  .param supply=1.08 edge=3n offset=3.043199575197176e-10 ramp=100p
    tcq                 =  1.415959e-09 targ=  4.465959e-09 trig=  3.050000e-09
    slow_data_fall_0139.sp  .param supply=1.08 edge=3n offset=3.044189575197176e-10 ramp=100p
    tcq                 =  9.284826e-10 targ=  3.978483e-09 trig=  3.050000e-09

    typical_data_fall_0171.sp  .param supply=1.2 edge=3n offset=1e-09 ramp=100p
    tcq                 =  2.035883e-10 targ=  3.253588e-09 trig=  3.050000e-09
    typical_data_fall_0284.sp  .param supply=1.2 edge=3n offset=1.8802246113011988e-10 ramp=100p
    tcq                 =  7.652920e-10 targ=  3.815292e-09 trig=  3.050000e-09
    typical_data_fall_0309.sp  .param supply=1.2 edge=3n offset=1.8812146113011988e-10 ramp=100p
    tcq                 =  5.040001e-10 targ=  3.554000e-09 trig=  3.050000e-09

Resolution times and edge rates
-------------------------------

The resolution times of the top are build R's slow-corner slacks
(runs/signoff6.rst). The request synchronizer is also given at 6.35 ns, the
slack that it has without the delay cell, as the present flow keeps repair
cells off that net. The partition's slack was read with OpenSTA from build
S's routed partition (``6_final.v``, ``6_final_slow.spef`` and
``6_final.sdc``, ``report_checks -from`` the first stage's clock pin)::

    0.340    2.004 v u_reset_sync.stage1$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   -0.346    8.369   library setup time
             6.364   slack (MET)

The edge rates are upper bounds from the specification, listed in
``scripts/mtbf/synchronizers.csv`` with the slacks.

* Request, 25 MHz: one edge per two ``reg_clk`` cycles. The handshake in
  fact gives two edges per access of about 12 ``reg_clk`` cycles, about
  8.3 MHz.
* Acknowledge, 25 MHz: the core raises and lowers its acknowledge once for
  each request, so the request's bound holds.
* ``core_rst_n``, 17.19 MHz: resets of the minimum length of 8 ``core_clk``
  cycles back to back, one edge per 8 cycles. Both edges reach the D pin of
  a ``mythen_sync``.
* ``reg_rst_n``, 6.25 MHz: resets of the minimum length of 4 ``reg_clk``
  cycles back to back, one release per 8 cycles. Only the release can leave
  the first stage of ``mythen_reset_sync`` metastable, since the assertion
  clears both stages without the clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - t_r
     - f_data
     - MTBF, slow
     - MTBF, typical
   * - ``u_reg_core.u_request_sync``, build R
     - ``core_clk``
     - 5.721 ns
     - 25 MHz
     - 3.91e10 years
     - 1.40e31 years
   * - ``u_reg_core.u_request_sync``, no delay cell
     - ``core_clk``
     - 6.350 ns
     - 25 MHz
     - 1.49e13 years
     - 9.08e35 years
   * - ``u_reset_sync``
     - ``core_clk``
     - 6.349 ns
     - 17.19 MHz
     - 2.14e13 years
     - 1.30e36 years
   * - ``u_reg_bridge.u_ack_sync``
     - ``reg_clk``
     - 19.075 ns
     - 25 MHz
     - 6.44e65 years
     - 5.89e133 years
   * - ``u_reg_bridge.u_reset_sync``
     - ``reg_clk``
     - 19.081 ns
     - 6.25 MHz
     - 7.96e66 years
     - 1.15e135 years
   * - ``u_reset_sync`` of ``mythen_leg``
     - ``core_clk``
     - 6.364 ns
     - 17.19 MHz
     - 2.47e13 years
     - 1.69e36 years

The typical column uses the slow-corner resolution times, so it
understates the typical figures. The partition's synchronizer is placed
four times, and its four copies together fail four times as often, once in
6.2e12 years. The whole design, build R's request synchronizer included,
fails about once in 3.9e10 years, and about once in 3.6e12 years without the
delay cell.

The script ended::

    mtbf: 342 ngspice runs in 236 s, target 1e+04 years
    mtbf: PASS

Failure cases
-------------

The script exits with 1 when any synchronizer falls below the target, and
with 2 when an input is out of range, a tool or kit file is missing, ngspice
exits with an error, a measurement cannot be parsed, Q has not settled at
the end of a run, or a fit fails. A resolution time of 0.3 ns for the
request synchronizer was given once::

    python3 scripts/mtbf/mtbf.py --resolution u_reg_core.u_request_sync=0.3 --out build/mtbf_bad

    u_reg_core.u_request_sync                  core_clk   0.300   25.000    2.27e-12      4.60e-11  FAIL
    mtbf: FAIL below target: u_reg_core.u_request_sync

It exited with 1, after 4 minutes 23 seconds. Without ``ngspice`` on the
path, without ``PDK_ROOT``, with a resolution time of 0 ns and with an
unknown synchronizer name, it exited with 2 before any simulation. Two
broken templates were also passed to the script's characterization from a
short harness that is not kept. The one without the ``qend`` measurement
stopped on the missing measurement, and the one with an unknown model
section stopped on ngspice's exit status of 1.

Build U
-------

In build U (runs/signoff7.rst) the stage-to-stage nets carry no repair cell.
``scripts/mtbf/synchronizers.csv`` now holds its slow-corner slacks, read
with OpenSTA on the routed top and partition as above. ``make mtbf`` with
two ngspice processes took 5 minutes 34 seconds and printed::

    u_reg_core.u_request_sync                  core_clk   6.361   25.000    1.65e+13      1.10e+36  PASS
    u_reset_sync                               core_clk   6.355   17.188    2.27e+13      1.44e+36  PASS
    u_reg_bridge.u_ack_sync                    reg_clk   19.080   25.000    6.76e+65     6.43e+133  PASS
    u_reg_bridge.u_reset_sync                  reg_clk   19.062    6.250    6.65e+66     8.19e+134  PASS
    mythen_leg u_reset_sync                    core_clk   6.364   17.188    2.47e+13      1.69e+36  PASS
    mtbf: PASS

The synchronizer that commit a6bca87 adds for the acknowledge tag
(``u_reg_bridge.u_ack_tag_sync``) was then added with the slack of build V,
the routed top with that fix, which has not been signed off
(runs/signoff7.rst). ``make mtbf`` with three ngspice processes took
3 minutes 8 seconds and printed the five rows above unchanged and::

    u_reg_bridge.u_ack_tag_sync                reg_clk   19.066   25.000    5.92e+65     5.03e+133  PASS
    mtbf: PASS

What was not checked
--------------------

* The kit's cell netlist is a schematic without layout parasitics, which
  would lengthen tau.
* Only the ``mos_ss`` and ``mos_tt`` corners were run, without mismatch or
  Monte Carlo, and no low-temperature or low-supply case beyond the slow
  corner.
* The window on the side where the old value is kept was not simulated. T0
  assumes it equals the measured side.
* The stimulus ramps are ideal, not the extracted clock and data slews.
* The tables above the section on build U use build R's slacks, where the
  request synchronizer still had its delay cells.
