# Block the function's writes to a line store once a test has ended on the checkerboard
s/^  assign macro_write      = ~scan_en & (bist_active ? bist_write : wr_en);$/  assign macro_write      = ~scan_en \& (bist_active ? bist_write : wr_en \& ~bist_checker);/
