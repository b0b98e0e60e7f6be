// Line store slots

package vpp_slot_pkg;

  // First word of each 180-word slot of a line store
  function automatic logic [9:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd0:    return 10'd0;
      3'd1:    return 10'd180;
      3'd2:    return 10'd360;
      3'd3:    return 10'd540;
      default: return 10'd720;
    endcase
  endfunction

  function automatic logic [2:0] slot_next(input logic [2:0] slot);
    return (slot == 3'd4) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_prev(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'd4 : slot - 3'd1;
  endfunction

endpackage
