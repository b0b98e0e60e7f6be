# Invert bit 0 of every word that the checkerboard background writes, which the compare does not expect
s/^  assign macro_write_data = bist_active ? {32{pattern}} : wr_data;$/  assign macro_write_data = bist_active ? {{31{pattern}}, pattern ^ bist_checker} : wr_data;/
