# Give the FIFO reader one credit instead of eight
s/credit_q <= 4'd8;/credit_q <= 4'd1;/
