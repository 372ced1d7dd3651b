# The platform prices clock wires at 51 ohm/um. The tree routes on M5 and above, at 19 ohm/um or less, so a tree
# built on the platform's figure gets more levels and insertion than it needs.
set_wire_rc -clock -layer M5
