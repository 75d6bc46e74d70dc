# settings of the derivative level amberjack_meq_t12 (TAPS = 12, 16 memories), read after
# flow/settings.tcl, whose values stand where none is given here
set design amberjack_meq_t12
# the wrapper's instance of the block
set hier_prefix u_meq.

# the outline is fixed: the derivative's netlist at the specification's starting utilization of
# 62% and an aspect of 1.5 gave 444 rows of 3,330 sites (Floorplan, section Derivative outline)
set core_width 179.820
set core_height 119.880


# spare cells
set spare_rows 9
