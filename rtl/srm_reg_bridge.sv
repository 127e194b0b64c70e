// Four-phase register port bridge between reg_clk and the core clock.
module srm_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,            // core reset, retimed
  output logic        access_start,
  output logic        access_write,     // held on reg_clk from the request flag's rise
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_busy,      // a lane access is under way
  input  logic        access_done,
  input  logic [31:0] access_data       // held from access_done until the next access
);

  // REGISTER CLOCK SIDE
  logic port_reset_synced;
  logic port_rst_n;
  logic ack_seen;
  logic running_seen;
  logic request_flag;
  logic answered;                       // reg_ack rose for the request that is still high
  logic post;
  logic word_clk;
  logic capture_clk;
  logic core_ack;
  logic core_running;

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

  srm_sync u_running_sync (
    .clk (reg_clk),
    .d   (core_running),
    .q   (running_seen)
  );

  // The flag is posted to the core while it runs and its last acknowledge has fallen, and is
  // withdrawn when the core is seen in reset. It is posted again after the reset only if reg_ack
  // did not rise for the request, so a core reset never repeats an acknowledged access.
  assign post = reg_req & running_seen & !request_flag & !answered & !ack_seen;

  // The flag and answered follow reg_req and are not cleared by the register port reset, so that
  // a request held through that reset is neither lost nor repeated.
  always_ff @(posedge reg_clk) begin
    request_flag <= post | (request_flag & reg_req & running_seen);
    answered <= reg_req & (answered | reg_ack);
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req & running_seen & request_flag & ack_seen;
  end

  // Request words
  srm_clock_gate u_word_gate (
    .clk     (reg_clk),
    .enable  (post),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    access_write <= reg_we;
    access_address <= reg_addr;
    access_wdata <= reg_wdata;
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

  // CORE SIDE
  logic request;
  logic seen;

  srm_sync u_request_sync (
    .clk (clk),
    .d   (request_flag),
    .q   (request)
  );

  // One access for each rise of the request flag. The core reset sets seen, so that a flag still
  // high from before the reset is not taken again. The register clock side withdraws the flag when
  // it sees the reset, and posts it anew if the request must be performed after it.
  // A request that fell during a register port reset can leave its lane access under way. The next
  // request then waits until that access is done, and the old access's done raises no acknowledge.
  assign access_start = request & !seen & !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b1;
      core_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      seen <= request & (seen | access_start);
      core_ack <= request & (core_ack | (access_done & (seen | access_start)));
      core_running <= 1'b1;
    end
  end

endmodule
