# Wrap the line counter after 751 strobes
s/localparam logic \[9:0\] LastLine = 10'd749;/localparam logic [9:0] LastLine = 10'd750;/
