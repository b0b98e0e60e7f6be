# Step the header sequence by 3 a frame
s/header_seq_q         <= header_seq_q + 8'd1;/header_seq_q         <= header_seq_q + 8'd3;/
