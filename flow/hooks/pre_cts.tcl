# Before the clock tree

# Build the tree with clock wires estimated on M5 rather than with the platform's default.
# M5's resistance keeps the buffers close enough for the 60 ps clock pin slew.
set_wire_rc -clock -layer M5
