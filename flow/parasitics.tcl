# PLACEMENT WIRE MODEL
# The platform's layer values, with the estimate for signal wires before global routing raised
# by a tenth. On the third pass's global-routed database the same paths took 2 to 4% longer
# with global-route parasitics than with the platform's placement estimate, in every class of
# logic path by distance, where wires carry about a third of the delay (runs/wire-model.rst).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance 0.0355 -capacitance 0.1907
