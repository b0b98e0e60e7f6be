# Open the line-store read data gate on the read request, a clock early
s/^\(    \.enable      \)(rd_pending_q),/\1(rd_en),/
