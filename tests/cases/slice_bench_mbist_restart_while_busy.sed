# Take a start while the memory test runs, so that it starts over
s/^  assign accept = start & ~busy;$/  assign accept = start;/
