# The platform estimates clock wires at 51 ohm/um, which is near M2. The tree
# is built from large buffers with long wires on the upper layers, so it is
# estimated on M5 (19 ohm/um) to avoid oversized insertion delay.
set_wire_rc -clock -layer M5
