# After routing, hold is repaired with delay cells up to 8 ps: the 6 ps that the
# integration notes give the chip's flat timing, and 2 ps for the nets that the repair
# routes again and extracts anew. In route-7 three paths lay between 4.8 and 8 ps. With
# the clock tree's spacing rule in force, their delay cells could not be routed
# incrementally (1,440 violations after the first pass and 1,380 in the second); with it
# taken off (flow/eco.tcl), run eco-4 routed them clean in two passes and read +9.4 ps.
export ECO_HOLD_MARGIN = 8
