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
input_ns = [0.0, 3.60]
output_ns = [0.0, 3.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ack"
modes = ["func"]
output_ns = [0.00, 4.95]

[[timing.port]]
name = "coef_addr*"
modes = ["func"]
input_ns = [0.00, 4.30]

[[timing.port]]
name = "coef_rdata*"
modes = ["func"]
output_ns = [0.00, 4.65]

[[timing.port]]
name = "coef_req"
modes = ["func"]
input_ns = [0.00, 3.70]

[[timing.port]]
name = "coef_wdata*"
modes = ["func"]
input_ns = [0.00, 4.50]

[[timing.port]]
name = "coef_write"
modes = ["func"]
input_ns = [0.00, 3.96]

[[timing.port]]
name = "echo_est*"
modes = ["func"]
output_ns = [-0.03, 3.90]

[[timing.port]]
name = "echo_valid"
modes = ["func"]
output_ns = [0.00, 5.19]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.00, 4.36]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.00, 5.09]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.00, 5.68]

[[timing.port]]
name = "seq_phase*"
modes = ["func"]
input_ns = [0.00, 4.15]

[[timing.port]]
name = "seq_slot"
modes = ["func"]
input_ns = [0.00, 3.86]

[[timing.port]]
name = "seq_start"
modes = ["func"]
input_ns = [0.00, 4.18]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.00, 4.36]

[[timing.port]]
name = "upd_enable"
modes = ["func"]
input_ns = [0.00, 3.91]

[[timing.port]]
name = "upd_sign*"
modes = ["func"]
input_ns = [0.00, 3.80]

[[timing.port]]
name = "upd_step*"
modes = ["func"]
input_ns = [0.00, 3.60]

[[timing.port]]
name = "win_filter*"
modes = ["func"]
input_ns = [0.00, 3.95]

[[timing.port]]
name = "win_update*"
modes = ["func"]
input_ns = [0.00, 4.41]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.27]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ack"
modes = ["shift"]
output_ns = [0.00, 21.31]

[[timing.port]]
name = "coef_addr*"
modes = ["shift"]
input_ns = [0.00, 20.66]

[[timing.port]]
name = "coef_rdata*"
modes = ["shift"]
output_ns = [0.00, 21.02]

[[timing.port]]
name = "coef_req"
modes = ["shift"]
input_ns = [0.00, 20.07]

[[timing.port]]
name = "coef_wdata*"
modes = ["shift"]
input_ns = [0.00, 20.87]

[[timing.port]]
name = "coef_write"
modes = ["shift"]
input_ns = [0.00, 20.32]

[[timing.port]]
name = "echo_est*"
modes = ["shift"]
output_ns = [-0.03, 20.27]

[[timing.port]]
name = "echo_valid"
modes = ["shift"]
output_ns = [0.00, 21.55]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.00, 28.29]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.00, 29.64]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.00, 29.73]

[[timing.port]]
name = "seq_phase*"
modes = ["shift"]
input_ns = [0.00, 20.51]

[[timing.port]]
name = "seq_slot"
modes = ["shift"]
input_ns = [0.00, 20.22]

[[timing.port]]
name = "seq_start"
modes = ["shift"]
input_ns = [0.00, 20.55]

[[timing.port]]
name = "upd_enable"
modes = ["shift"]
input_ns = [0.00, 20.27]

[[timing.port]]
name = "upd_sign*"
modes = ["shift"]
input_ns = [0.00, 20.16]

[[timing.port]]
name = "upd_step*"
modes = ["shift"]
input_ns = [0.00, 19.96]

[[timing.port]]
name = "win_filter*"
modes = ["shift"]
input_ns = [0.00, 20.31]

[[timing.port]]
name = "win_update*"
modes = ["shift"]
input_ns = [0.00, 20.77]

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
