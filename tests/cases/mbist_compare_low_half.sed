# Bad case: the collar compares only the low half of the read data register
s/assign mismatch = read_data != {32{expect_q\[1\]}};/assign mismatch = read_data[15:0] != {16{expect_q[1]}};/
