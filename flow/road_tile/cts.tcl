# Clock wires are estimated on M5, where the tree runs, instead of the
# platform's 51 ohm/um average, which overstates insertion by half.
set_wire_rc -clock -layer M5
