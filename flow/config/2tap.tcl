# Release 1.0: the slice with 2 scaler taps

# Slice core outline, fixed at RTL freeze
# The first routed slice holds 587,245 um2 of cells and 1,056,669 um2 of line stores. At 52% that
# asks for 3.161 mm2 of core, which is 2,619 sites by 666 rows (1257.12 x 2517.48 um, 1:2.003).
set core_sites 2619
set core_rows 666

# The die lies 5 um around the core, 0.28 um east and 2.56 um north of the abstract's origin
set die_at_origin 0
