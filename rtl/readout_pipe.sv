module readout_pipe (
  input  logic        clk,
  input  logic [95:0] rdo_in,
  output logic [95:0] rdo_out
);

  logic [95:0] stage1;
  logic [95:0] stage2;

  // no reset, so the bus keeps flowing through rst_n
  always_ff @(posedge clk) begin
    stage1 <= rdo_in;
    stage2 <= stage1;
  end

  assign rdo_out = stage2;

endmodule
