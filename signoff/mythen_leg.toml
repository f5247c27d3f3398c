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

# Partition budgets: the top takes 60% of the cycle on every port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.36]
output_ns = [0.0, 4.36]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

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
