// Four-phase register port bridge between reg_clk and the core clock.
module srm_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,            // core reset, retimed
  output logic        access_start,
  input  logic        access_busy,      // a lane access is under way
  input  logic        access_done,
  input  logic [31:0] access_data       // held from access_done until the next access
);

  // CORE SIDE
  logic request;
  logic seen;
  logic core_ack;

  srm_sync u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request)
  );

  // One access for each rising edge of the request. A core reset clears seen, so a request that is
  // still high is performed again after it.
  // A request that fell during a register port reset can leave its lane access under way. The next
  // request then waits until that access is done, and the old access's done raises no acknowledge.
  assign access_start = request & !seen & !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      seen <= request & (seen | access_start);
      core_ack <= request & (core_ack | (access_done & (seen | access_start)));
    end
  end

  // REGISTER CLOCK SIDE
  logic port_reset_synced;
  logic port_rst_n;
  logic ack_seen;
  logic capture_clk;

  srm_sync u_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_reset_synced)
  );

  assign port_rst_n = test_mode ? reg_rst_n : port_reset_synced;

  srm_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= ack_seen;
  end

  // The core's read data has been stable since before its acknowledge left the core.
  srm_clock_gate u_capture_gate (
    .clk     (reg_clk),
    .enable  (ack_seen & !reg_ack),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_rdata <= access_data;
  end

endmodule
