# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/mm per um) is for thin layers. The
# tree is routed on M4 to M7, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5
