# The memory test registers' clock gates stay shut while rst_n is low
s/^\(  assign stream_enable = .*\) | ~rst_n;/\1;/
s/^\(  assign control_enable = .*\) | ~rst_n;/\1;/
