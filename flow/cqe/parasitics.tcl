# Wire parasitics for estimates before extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is an M2 figure. The trunk and the
# tap branches are routed on M4 to M7, mostly M5, so clock nets are
# estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
