sg13g2_sdfrbpq_1 clock-to-Q near its balance point

* Template for scripts/mtbf/mtbf.py, which fills in the dollar fields and writes
* each generated deck to its output directory. Run a generated deck from the
* kit's libs.tech/ngspice directory, so that ngspice reads the kit's own
* .spiceinit (OSDI models and source path) in place.

* kit models and cell
.lib cornerMOSlv.lib ${section}
.include sg13g2_stdcell.spice

* corner and stimulus
.temp ${temperature}
.param supply=${supply} edge=3n offset=${offset} ramp=100p
.param dfrom=${data_from} dto=${data_to} rfrom=${reset_from} rto=${reset_to}
.options reltol=1e-5 vntol=1e-8 abstol=1e-14 method=gear

* supplies and scan pins
Vdd vdd 0 {supply}
Vss vss 0 0
Vsce sce 0 0
Vscd scd 0 0

* clock with a first edge that sets the old state
Vclk clk 0 PWL(0 0 0.5n 0 {0.5n+ramp} {supply} 1.5n {supply} {1.5n+ramp} 0 {edge} 0 {edge+ramp} {supply})

* data and reset, offset ahead of the second edge
Vd d 0 PWL(0 {dfrom*supply} {edge-offset} {dfrom*supply} {edge-offset+ramp} {dto*supply})
Vreset reset_b 0 PWL(0 {rfrom*supply} {edge-offset} {rfrom*supply} {edge-offset+ramp} {rto*supply})

* first stage and the second stage's D pin with a short wire
Xflop q clk d reset_b scd sce vdd vss sg13g2_sdfrbpq_1
Cload q 0 ${load}

* clock-to-Q and the settled output
.tran 1p 7n
.meas tran tcq TRIG v(clk) VAL={supply/2} RISE=2 TARG v(q) VAL={supply/2} ${direction}=1 TD=2.9n
.meas tran qend FIND v(q) AT=7n

.end
