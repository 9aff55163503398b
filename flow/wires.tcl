# Clock wires are estimated on M5, where the leaves are routed, in place of the
# kit's clock figure, which is near three times the resistance of that layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
