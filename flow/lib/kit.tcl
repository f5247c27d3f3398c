# IHP SG13G2 kit files

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(rc) $kit(platform)/setRC.tcl

# Wire capacitance for estimates
# The platform's Metal5 value (0.086 fF/um) is from sparse correlation designs. Fitted
# to the extracted nets of both routed levels (runs/route2.rst), Metal5 carries 0.20 fF/um.
# Sign-off extracts the slow corner with 12% more and the fast corner with 12% less
# capacitance than nominal, so the estimates do the same.
set kit(rc_capacitance) {Metal5 2.0E-04}
set kit(rc_scale) {slow 1.12 typ 1.0 fast 0.88}
set kit(site) CoreSite

# Liberty by corner
set kit(corners) {slow fast}
set kit(cell_lib,slow) $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(cell_lib,fast) $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(macro_lib,slow) slow_1p08V_125C
set kit(macro_lib,fast) fast_1p32V_m55C

# Cells kept out of mapping and repair
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set kit(tie_high) {sg13g2_tiehi L_HI}
set kit(tie_low) {sg13g2_tielo L_LO}
set kit(port_driver) sg13g2_buf_4
