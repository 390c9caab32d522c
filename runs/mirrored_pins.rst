Slice pins in mirrored copies
=============================

The slice is placed R0, MX, MY and R180 at the top. A pin of the slice lands
on a top track only if the copy's origin meets the track grid for that
layer. On ASAP7 the M4 tracks are 0.048 um apart from an offset of 0.012 um and
the M6 tracks 0.064 um apart from 0.016 um. For an R0 copy both can be met at
once. For a copy mirrored about x (MX, R180) the two conditions ask for
residues of 8 nm and 0 nm modulo 16 nm, which no origin meets. The same holds
for M3 and M5 in copies mirrored about y.

The placement at the top first used ``place_macro``, which moved the north
slices 0.108 um out of the core. The floorplan script now moves each slice by
the least amount that puts its M4 and M5 pins on the top's tracks (towards
the die edge in x, into the core in y). The slice keeps M4 and M6 for its
spine-side band, because 622 pins need both layers in 42 um, and puts its
configuration and BIST pins on M5 only.

========================================  ==========  ==========
Copy                                      M4 and M5   M6
========================================  ==========  ==========
u_slice0 (R0), u_slice2 (MY)              on track    on track
u_slice1 (MX), u_slice3 (R180)            on track    8 nm off
========================================  ==========  ==========

Not yet checked: whether the detailed router reaches the M6 pins of the MX
and R180 copies cleanly. That is seen first at the top's detailed routing.
