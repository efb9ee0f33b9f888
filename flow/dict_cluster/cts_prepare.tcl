# Clock tree preparation

# Estimate clock wires on M5
# The tree is routed on M4 and M5, and the lanes stay on it, balanced by the
# insertion delay in their views.
set_wire_rc -clock -layer M5
