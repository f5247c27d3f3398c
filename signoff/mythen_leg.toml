include = "signoff/mythen_leg.limits.toml"
design = "designs/mythen_leg.json"
patience = 2

[files]
synth = "build/mythen_leg/1_synth.v"
odb = "build/mythen_leg/6_final.odb"
gds = "build/mythen_leg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mythen_leg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mythen_leg/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Partition budgets after the rebudget (runs/rebudget.rst): the lowest on every port,
# then each bus's own
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.58]
output_ns = [0.0, 3.98]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ack"
modes = ["func"]
output_ns = [0.00, 5.06]

[[timing.port]]
name = "coef_addr*"
modes = ["func"]
input_ns = [0.00, 4.36]

[[timing.port]]
name = "coef_rdata*"
modes = ["func"]
output_ns = [0.00, 4.82]

[[timing.port]]
name = "coef_req"
modes = ["func"]
input_ns = [0.00, 3.58]

[[timing.port]]
name = "coef_wdata*"
modes = ["func"]
input_ns = [0.00, 4.18]

[[timing.port]]
name = "coef_write"
modes = ["func"]
input_ns = [0.00, 4.12]

[[timing.port]]
name = "echo_est*"
modes = ["func"]
output_ns = [-0.01, 3.98]

[[timing.port]]
name = "echo_valid"
modes = ["func"]
output_ns = [0.00, 5.18]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.00, 4.36]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.00, 5.06]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.00, 5.71]

[[timing.port]]
name = "seq_phase*"
modes = ["func"]
input_ns = [0.00, 4.27]

[[timing.port]]
name = "seq_slot"
modes = ["func"]
input_ns = [0.00, 4.25]

[[timing.port]]
name = "seq_start"
modes = ["func"]
input_ns = [0.00, 4.29]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.00, 4.36]

[[timing.port]]
name = "upd_enable"
modes = ["func"]
input_ns = [0.00, 3.83]

[[timing.port]]
name = "upd_sign*"
modes = ["func"]
input_ns = [0.00, 4.08]

[[timing.port]]
name = "upd_step*"
modes = ["func"]
input_ns = [0.00, 3.85]

[[timing.port]]
name = "win_filter*"
modes = ["func"]
input_ns = [0.00, 4.20]

[[timing.port]]
name = "win_update*"
modes = ["func"]
input_ns = [0.00, 4.59]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.00]
output_ns = [0.0, 20.34]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ack"
modes = ["shift"]
output_ns = [0.00, 21.43]

[[timing.port]]
name = "coef_addr*"
modes = ["shift"]
input_ns = [0.00, 20.72]

[[timing.port]]
name = "coef_rdata*"
modes = ["shift"]
output_ns = [0.00, 21.18]

[[timing.port]]
name = "coef_req"
modes = ["shift"]
input_ns = [0.00, 19.95]

[[timing.port]]
name = "coef_wdata*"
modes = ["shift"]
input_ns = [0.00, 20.54]

[[timing.port]]
name = "coef_write"
modes = ["shift"]
input_ns = [0.00, 20.49]

[[timing.port]]
name = "echo_est*"
modes = ["shift"]
output_ns = [-0.01, 20.34]

[[timing.port]]
name = "echo_valid"
modes = ["shift"]
output_ns = [0.00, 21.54]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.00, 28.26]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.00, 29.61]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.00, 29.77]

[[timing.port]]
name = "seq_phase*"
modes = ["shift"]
input_ns = [0.00, 20.64]

[[timing.port]]
name = "seq_slot"
modes = ["shift"]
input_ns = [0.00, 20.61]

[[timing.port]]
name = "seq_start"
modes = ["shift"]
input_ns = [0.00, 20.66]

[[timing.port]]
name = "upd_enable"
modes = ["shift"]
input_ns = [0.00, 20.20]

[[timing.port]]
name = "upd_sign*"
modes = ["shift"]
input_ns = [0.00, 20.44]

[[timing.port]]
name = "upd_step*"
modes = ["shift"]
input_ns = [0.00, 20.21]

[[timing.port]]
name = "win_filter*"
modes = ["shift"]
input_ns = [0.00, 20.57]

[[timing.port]]
name = "win_update*"
modes = ["shift"]
input_ns = [0.00, 20.95]

[[timing.macro_pin]]
name = ["gen_sram*u_macro/A_DOUT*"]
reason = "the SRAM view gives its data outputs a 0.064 fF capacitance limit, which no cell input meets"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset is asserted asynchronously and enters a two-stage synchronizer without reset"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or test-only logic; test_mode is a port of the interface so that both levels share one scan protocol, and only the top level reads it"

# The partition driven at its own ports, with every input that the port table leaves
# free changed on each edge where the partition does not sample it
[[extra_bench]]
top = "mythen_leg_tb"
files = ["tb/mythen_leg_tb.sv"]
plusargs = ["+test=traffic +seed=21", "+test=dense +seed=22"]
timescale = "1ns/1ps"
