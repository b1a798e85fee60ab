// two XOR-of-AND trees over the same inputs, one product different
module gold (
  input  logic [15:0] key,
  input  logic [15:0] secret,
  output logic        hash
);
  assign hash = ^(key & secret);
endmodule

module gate (
  input  logic [15:0] key,
  input  logic [15:0] secret,
  output logic        hash
);
  assign hash = ^({key[15:1], key[0] | secret[1]} & secret);
endmodule
