# Let the chroma phase register run on while the egress path stalls the output side
/^      chroma_phase_q <= position_q\[4:2\];$/d
s/^  \/\/ Keep the phases beside the windows and look up their coefficients$/&\n  always_ff @(posedge clk) chroma_phase_q <= position_q[4:2];/
