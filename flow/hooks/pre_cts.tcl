# Before the clock tree

# Estimate clock wires on M5, where the tree is routed, rather than with the platform's default
set_wire_rc -clock -layer M5
