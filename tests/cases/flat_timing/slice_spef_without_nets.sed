# Slice parasitics with all but the first net section taken out, so that the slices are not annotated
1,/^\*END/b
/^\*D_NET/,/^\*END/d
