# Release 1.1 derivative: the slice with 4 scaler taps

# Slice core outline, fixed at the derivative's freeze
# The first 4-tap layout, on a core sized from the synthesis, holds 698,974 um2 of cells after
# scan, tree and repair. With 1,056,669 um2 of line stores, 52% asks for 3.376 mm2 of core: 2,707
# sites by 687 rows (1299.36 x 2596.86 um, 1:1.999).
set core_sites 2707
set core_rows 687

# The die starts at the abstract's origin, so the top's channels are measured between the dies
set die_at_origin 1
