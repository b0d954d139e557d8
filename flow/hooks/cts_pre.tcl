# Before the clock tree

# Price clock wires on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5
