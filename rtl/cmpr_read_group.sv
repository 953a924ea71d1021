// Line store read group

module cmpr_read_group (
  input  logic             clk,
  input  logic [1:0]       select,
  input  logic [3:0][29:0] read_data,
  output logic [29:0]      word
);

  always_ff @(posedge clk) begin
    word <= read_data[select];
  end

endmodule
