// One register stage of the pass-through bus.
module srm_ptx_stage (
  input  logic         clk,
  input  logic [535:0] bus_in,
  output logic [535:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
