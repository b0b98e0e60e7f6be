// Ten-input carry-save adder tree

module vpp_csa_tree #(
  parameter int WIDTH = 14
) (
  input  logic [10*WIDTH-1:0] terms,
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] shifted_majority;
    shifted_majority = ((x & y) | (x & z) | (y & z)) << 1;
    return {shifted_majority, x ^ y ^ z};
  endfunction

  logic [WIDTH-1:0] term [10];
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      term[i] = terms[i*WIDTH +: WIDTH];
    end

    // Reduce 10 to 7
    {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
    {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
    {level1[5], level1[4]} = compress(term[6], term[7], term[8]);
    level1[6] = term[9];

    // Reduce 7 to 5
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    // Reduce 5 to 4
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    // Reduce 4 to 3
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    // Reduce 3 to 2
    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
