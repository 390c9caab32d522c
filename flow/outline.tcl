# ============================================================================
# outline.tcl
# Outline figures that tie the two levels
# ============================================================================

# The die is 1.4 times as wide as high. Slices sit in the four corners with
# a strip for the DRAM port buffers outside them and a plain channel between
# the north and south slice of a side.
set aspect_ratio  1.4
set edge_strip    6.0
set slice_channel 10.0

# Cores sit inside their dies by a few sites and rows, so that the outer
# rails keep their vias.
set core_margin_x 0.432
set core_margin_y 0.540

# RTL freeze (README, RTL freeze): the slice's core width is held at the
# figure that the frozen RTL gave at 53% utilization, 172.692 um (die
# 173.556 x 165.780 um, top die 479.682 x 342.900 um), so that a later RTL
# change keeps the die outline. The height follows from the width, as
# before. Set it to 0 to derive the width from the netlist's area again.
set frozen_slice_core_width 172.692
