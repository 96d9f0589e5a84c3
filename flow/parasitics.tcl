# WIRE VALUES
# The platform's clock wire value (51 ohm/um) is an M2 figure. The tree is
# routed from M4 up, and M5's 19 ohm/um brings the estimated hold slack within
# 5 ps of the extracted one at 19 endpoints in 20, against 13 to 22 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
