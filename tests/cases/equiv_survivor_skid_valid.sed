# Mutation check survivor of release 1.3 (slice draw #6): skid_valid_q stuck at 1 in the output
# register's load condition of the skid queue, here in every skid queue rather than one lane's
s/^\(    if (out_free && (\)skid_valid_q\( || accept)) begin\)$/\11'b1\2/
