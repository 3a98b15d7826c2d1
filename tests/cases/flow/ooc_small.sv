// a 64-bit counter, whose carry chain is 8 tiles long, and one block RAM
module ooc_small (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] data,
  output logic [63:0] count,
  output logic [31:0] read
);
  logic [31:0] memory [512];

  always_ff @(posedge clk) count <= count + 64'd1;

  always_ff @(posedge clk) begin
    if (write) memory[address] <= data;
    read <= memory[address];
  end
endmodule
