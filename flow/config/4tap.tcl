# Release 1.1 derivative: the slice with 4 scaler taps

# Slice core outline, fixed at the derivative's freeze
# The 4-tap synthesis holds 568,144 um2 of cells without buffers. Scan, tree and repair grew the
# 2-tap slice from 471,891 um2 synthesized to 587,245 um2 routed (x 1.2445), which gives about
# 707,040 um2. With 1,056,669 um2 of line stores, 52% asks for 3.392 mm2 of core: 2,713 sites by
# 689 rows (1302.24 x 2604.42 um, 1:2.000).
set core_sites 2713
set core_rows 689
