# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the clock trees are routed. The platform's
# clock figure is a mean over the thin layers and is nearly three times too resistive.
set_wire_rc -clock -layer M5
