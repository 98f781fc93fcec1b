# Clock tree settings

# Clock nets are routed on M4 and above, so the tree is sized with M5's
# resistance rather than the kit's blended 51 ohm/um.
set_wire_rc -clock -layer M5
