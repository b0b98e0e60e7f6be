# Leave an ingress transfer in the clock of a start out of the streaming check
s/^  assign streaming = streamed_q | transfer | {4{strobed_q | line_lock}};$/  assign streaming = streamed_q | {4{strobed_q | line_lock}};/
