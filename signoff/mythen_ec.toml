include = "signoff/mythen_ec.limits.toml"
design = "designs/mythen_ec.json"
patience = 4

[files]
synth = "build/mythen_ec/1_synth.v"
odb = "build/mythen_ec/6_final.odb"
gds = "build/mythen_ec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mythen_ec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mythen_ec/shift.sdc"]

# The chip grid feeds the TopMetal2 straps at both die edges only: VDD straps at
# y = 40.32 + 60.48 k um and VSS straps at y = 10.08 + 60.48 k um, k = 0 to 20
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 40.32], ["TopMetal2", 3187.0, 40.32], ["TopMetal2", 5.0, 100.80], ["TopMetal2", 3187.0, 100.80],
  ["TopMetal2", 5.0, 161.28], ["TopMetal2", 3187.0, 161.28], ["TopMetal2", 5.0, 221.76], ["TopMetal2", 3187.0, 221.76],
  ["TopMetal2", 5.0, 282.24], ["TopMetal2", 3187.0, 282.24], ["TopMetal2", 5.0, 342.72], ["TopMetal2", 3187.0, 342.72],
  ["TopMetal2", 5.0, 403.20], ["TopMetal2", 3187.0, 403.20], ["TopMetal2", 5.0, 463.68], ["TopMetal2", 3187.0, 463.68],
  ["TopMetal2", 5.0, 524.16], ["TopMetal2", 3187.0, 524.16], ["TopMetal2", 5.0, 584.64], ["TopMetal2", 3187.0, 584.64],
  ["TopMetal2", 5.0, 645.12], ["TopMetal2", 3187.0, 645.12], ["TopMetal2", 5.0, 705.60], ["TopMetal2", 3187.0, 705.60],
  ["TopMetal2", 5.0, 766.08], ["TopMetal2", 3187.0, 766.08], ["TopMetal2", 5.0, 826.56], ["TopMetal2", 3187.0, 826.56],
  ["TopMetal2", 5.0, 887.04], ["TopMetal2", 3187.0, 887.04], ["TopMetal2", 5.0, 947.52], ["TopMetal2", 3187.0, 947.52],
  ["TopMetal2", 5.0, 1008.00], ["TopMetal2", 3187.0, 1008.00], ["TopMetal2", 5.0, 1068.48], ["TopMetal2", 3187.0, 1068.48],
  ["TopMetal2", 5.0, 1128.96], ["TopMetal2", 3187.0, 1128.96], ["TopMetal2", 5.0, 1189.44], ["TopMetal2", 3187.0, 1189.44],
  ["TopMetal2", 5.0, 1249.92], ["TopMetal2", 3187.0, 1249.92],
]
sources.VSS = [
  ["TopMetal2", 5.0, 10.08], ["TopMetal2", 3187.0, 10.08], ["TopMetal2", 5.0, 70.56], ["TopMetal2", 3187.0, 70.56],
  ["TopMetal2", 5.0, 131.04], ["TopMetal2", 3187.0, 131.04], ["TopMetal2", 5.0, 191.52], ["TopMetal2", 3187.0, 191.52],
  ["TopMetal2", 5.0, 252.00], ["TopMetal2", 3187.0, 252.00], ["TopMetal2", 5.0, 312.48], ["TopMetal2", 3187.0, 312.48],
  ["TopMetal2", 5.0, 372.96], ["TopMetal2", 3187.0, 372.96], ["TopMetal2", 5.0, 433.44], ["TopMetal2", 3187.0, 433.44],
  ["TopMetal2", 5.0, 493.92], ["TopMetal2", 3187.0, 493.92], ["TopMetal2", 5.0, 554.40], ["TopMetal2", 3187.0, 554.40],
  ["TopMetal2", 5.0, 614.88], ["TopMetal2", 3187.0, 614.88], ["TopMetal2", 5.0, 675.36], ["TopMetal2", 3187.0, 675.36],
  ["TopMetal2", 5.0, 735.84], ["TopMetal2", 3187.0, 735.84], ["TopMetal2", 5.0, 796.32], ["TopMetal2", 3187.0, 796.32],
  ["TopMetal2", 5.0, 856.80], ["TopMetal2", 3187.0, 856.80], ["TopMetal2", 5.0, 917.28], ["TopMetal2", 3187.0, 917.28],
  ["TopMetal2", 5.0, 977.76], ["TopMetal2", 3187.0, 977.76], ["TopMetal2", 5.0, 1038.24], ["TopMetal2", 3187.0, 1038.24],
  ["TopMetal2", 5.0, 1098.72], ["TopMetal2", 3187.0, 1098.72], ["TopMetal2", 5.0, 1159.20], ["TopMetal2", 3187.0, 1159.20],
  ["TopMetal2", 5.0, 1219.68], ["TopMetal2", 3187.0, 1219.68],
]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "mythen_leg"
lef = "build/mythen_leg/views/mythen_leg.lef"
gds = "build/mythen_leg/6_final.gds"
lib = { slow = "build/mythen_leg/views/mythen_leg_slow.lib", typical = "build/mythen_leg/views/mythen_leg_typ.lib", fast = "build/mythen_leg/views/mythen_leg_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "mythen_leg/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement, so each partition's scan_in pins are driven from the top's chains; the RTL ties scan_out[8] low. With scan_en at 0 a partition reads no scan_in pin, which its own equiv and rtl checks cover, so those pins are held at 0 in both netlists"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_reset_sync*"]
modes = ["func"]
reason = "core reset is asserted asynchronously and enters the top's two-stage synchronizer without reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_leg*"]
modes = ["func"]
reason = "core reset also goes straight to each partition's core_rst_n pin; the partition's own two-stage synchronizer is judged in the partition's sign-off run"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset is asserted asynchronously and released through a reset synchronizer"

# The names are those of the routed netlist, where synthesis has dropped the module prefix
# of these registers
[[crossing]]
scheme = "synchroniser"
from = ["request"]
modes = ["func"]
reason = "four-phase request from reg_clk into the core"

[[crossing]]
scheme = "synchroniser"
from = ["ack"]
modes = ["func"]
reason = "four-phase acknowledge from the core into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_addr", "held_wdata", "request_tag"]
gated_by = ["u_reg_core.u_request_sync*"]
modes = ["func"]
reason = "request fields load, and request_tag toggles, only on the reg_clk edge that raises a request, and both then hold until the next request rises, at least one reg_clk period after the previous request fell; the core copies them once the synchronized request is seen. The fields have no reset and stop loading once the register side's reset synchronizer shows a register reset, and a request that rises on the edges before that reaches the core only after its last copy of the withdrawn access. A register reset clears request_tag at once, possibly while the core copies it, but a tag copied then belongs to the access that the reset withdrew, which the core completes without an acknowledge, and the register side takes an acknowledge only with the tag of a request raised after the reset"

[[crossing]]
scheme = "synchroniser"
from = ["ack_tag"]
modes = ["func"]
reason = "acknowledge tag from the core into reg_clk, synchronized beside the acknowledge and compared on its second sample, since a short acknowledge can still be crossing when the core answers the next request"

[[crossing]]
scheme = "qualified"
from = ["rdata"]
gated_by = ["u_reg_bridge.u_ack_sync*"]
modes = ["func"]
reason = "read data are held while the acknowledge is high and captured once the synchronized acknowledge is seen with the tag of the request"

[[allow]]
what = "latch"
names = ["scan_lockup_u_leg*"]
reason = "lockup latches in front of each partition's scan inputs, transparent while core_clk is low, so that a chain crosses into a partition whose clock arrives at another time; they act only in scan shift"
