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
