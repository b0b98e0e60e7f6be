# Release in_ready of a head under test once its slice shows busy, not when the test ends
s/^  assign ingress_hold = accept\[3:0\] | active\[3:0\] | {4{accept\[4\] | active\[4\]}};$/  assign ingress_hold = accept[3:0] | running_q | {4{accept[4] | active[4]}};/
