// Four-state reset and traffic run of srm_top that fails on an unknown control output.
`timescale 1ns/1ps
module srm_four_state_tb;

  localparam real CLK_PERIOD_NS     = 1.111;
  localparam real REG_PERIOD_NS     = 10.0;
  localparam real RESET_OFFSET_NS   = 0.37;   // reset pins move off the clock edges
  localparam int  CORE_RESET_CYCLES = 16;     // minimum lengths of the interface note
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  CORE_QUIET_CYCLES = 5;      // clk edges from the fall of rst_n to quiet ports
  localparam int  REG_QUIET_CYCLES  = 3;      // reg_clk edges from the fall of reg_rst_n to a low reg_ack
  localparam int  FRAGMENTS         = 4;      // of 16 records, one run on lane 0 way 0
  localparam int  SENDER            = 1;
  localparam int  RUN               = 2;
  localparam int  CYCLE_LIMIT       = 6000;
  localparam int  REG_WAIT_LIMIT    = 200;    // reg_clk cycles for one handshake phase

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(3.217);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // DUT PORTS
  logic [511:0] ing_tdata = '0;
  logic [36:0]  ing_tuser = '0;
  logic         ing_tlast = 1'b0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [31:0]  crd_data;
  logic         crd_valid;
  logic         crd_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] egr_tdata [4];
  logic         egr_tlast [4];
  logic         egr_tvalid [4];
  logic [3:0]   egr_tready = 4'hF;
  logic [511:0] ptx_in_data = '0;
  logic [23:0]  ptx_in_side = '0;
  logic [511:0] ptx_out_data;
  logic [23:0]  ptx_out_side;
  logic [24:0]  scan_out;

  srm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ing_tdata    (ing_tdata),
    .ing_tuser    (ing_tuser),
    .ing_tlast    (ing_tlast),
    .ing_tvalid   (ing_tvalid),
    .ing_tready   (ing_tready),
    .crd_data     (crd_data),
    .crd_valid    (crd_valid),
    .crd_ready    (crd_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .egr0_tdata   (egr_tdata[0]),
    .egr0_tlast   (egr_tlast[0]),
    .egr0_tvalid  (egr_tvalid[0]),
    .egr0_tready  (egr_tready[0]),
    .egr1_tdata   (egr_tdata[1]),
    .egr1_tlast   (egr_tlast[1]),
    .egr1_tvalid  (egr_tvalid[1]),
    .egr1_tready  (egr_tready[1]),
    .egr2_tdata   (egr_tdata[2]),
    .egr2_tlast   (egr_tlast[2]),
    .egr2_tvalid  (egr_tvalid[2]),
    .egr2_tready  (egr_tready[2]),
    .egr3_tdata   (egr_tdata[3]),
    .egr3_tlast   (egr_tlast[3]),
    .egr3_tvalid  (egr_tvalid[3]),
    .egr3_tready  (egr_tready[3]),
    .ptx_in_data  (ptx_in_data),
    .ptx_in_side  (ptx_in_side),
    .ptx_out_data (ptx_out_data),
    .ptx_out_side (ptx_out_side),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (25'd0),
    .scan_out     (scan_out)
  );

  // RUN STATE
  int    cycle = 0;
  int    reg_cycle = 0;
  string first_error = "";
  int    errors = 0;
  int    credits = 0;
  int    records = 0;
  int    pass_ends = 0;
  int    pass_end_records = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = $sformatf("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // KNOWN VALUES AT THE PORTS
  // Control outputs are checked in every cycle from the edge at which the interface note has the
  // ports quiet in reset. Data outputs are checked only while their valid is high.
  always @(posedge clk) begin
    cycle++;
    if (cycle > CORE_QUIET_CYCLES) begin
      if ($isunknown(ing_tready))
        fail($sformatf("ing_tready is %b", ing_tready));
      if ($isunknown(crd_valid))
        fail($sformatf("crd_valid is %b", crd_valid));
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(egr_tvalid[n]))
          fail($sformatf("egr%0d_tvalid is %b", n, egr_tvalid[n]));
        if ($isunknown(egr_tlast[n]))
          fail($sformatf("egr%0d_tlast is %b", n, egr_tlast[n]));
        if (egr_tvalid[n] === 1'b1 && $isunknown(egr_tdata[n]))
          fail($sformatf("egr%0d_tdata is %h while egr%0d_tvalid is high", n, egr_tdata[n], n));
      end
      if (crd_valid === 1'b1 && $isunknown(crd_data))
        fail($sformatf("crd_data is %h while crd_valid is high", crd_data));
      if ($isunknown({ptx_out_side, ptx_out_data}))
        fail("ptx_out_data or ptx_out_side unknown");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
    if (reg_cycle > REG_QUIET_CYCLES) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
    if (cycle >= CYCLE_LIMIT) begin
      fail("traffic not finished within the cycle limit");
      finish();
    end
  end

  always @(posedge reg_clk)
    reg_cycle++;

  // CREDIT AND EGRESS MONITORS
  always @(posedge clk) begin
    if (crd_valid === 1'b1 && crd_ready && crd_data[31:30] == 2'b01 && crd_data[29:24] == SENDER &&
        crd_data[23:22] == 2'd0 && crd_data[21:15] == RUN)
      credits += crd_data[3:0];
    if (egr_tvalid[0] === 1'b1 && egr_tready[0]) begin
      records++;
      if (egr_tlast[0] === 1'b1) begin
        pass_ends++;
        pass_end_records = records;
      end
    end
  end

  // Egress 0 takes three records in four, so its skid register fills
  always @(negedge clk)
    egr_tready[0] <= (cycle % 4) != 3;

  always @(negedge clk) begin
    ptx_in_data <= {16{32'(cycle) * 32'h9E37_79B9}};
    ptx_in_side <= 24'(cycle * 7);
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for register %03h", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // INGRESS
  task automatic send_fragment(input int number, input bit end_of_run);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      ing_tvalid = 1'b1;
      ing_tlast = beat == 3;
      ing_tuser = beat == 0 ? {end_of_run, 5'd16, 7'(RUN), 2'd0, 16'(number), 6'(SENDER)} : 37'h0;
      for (int i = 0; i < 4; i++)
        ing_tdata[128 * i +: 128] = {64'(16 * number + 4 * beat + i), 32'hA5A5_0000, 32'(4 * beat + i)};
      do
        @(posedge clk);
      while (ing_tready !== 1'b1);
    end
    @(negedge clk);
    ing_tvalid = 1'b0;
    ing_tlast = 1'b0;
  endtask

  task automatic finish();
    $display("four-state: %0d clk cycles, %0d records on egr0, %0d credits for the run", cycle, records, credits);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d errors, first at %s", errors, first_error);
      $fatal(1);
    end
    $finish;
  endtask

  // RUN SEQUENCE
  initial begin
    logic [31:0] data;
    int start;

    // Both resets at their minimum length from a start with every register unknown
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(RESET_OFFSET_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(RESET_OFFSET_NS);
        reg_rst_n = 1'b1;
      end
    join
    start = cycle;
    while (ing_tready !== 1'b1 && cycle - start < 20)
      @(posedge clk);

    // One run on lane 0 way 0, and an empty pass on lane 1
    reg_write(12'h110, {1'b1, 18'd0, 6'(SENDER), 7'(RUN)});
    reg_read(12'h110, data);
    reg_write(12'h100, 32'h1);
    reg_write(12'h200, 32'h1);
    reg_read(12'h000, data);

    // Each fragment waits for its credit, and the first is sent twice
    for (int number = 0; number < FRAGMENTS; number++) begin
      start = cycle;
      while (credits <= number && cycle - start < 2000)
        @(posedge clk);
      send_fragment(number, number == FRAGMENTS - 1);
      if (number == 0)
        send_fragment(0, 1'b0);
    end

    start = cycle;
    while (pass_ends == 0 && cycle - start < 2000)
      @(posedge clk);
    reg_read(12'h103, data);
    reg_read(12'h002, data);
    repeat (50) @(posedge clk);

    if (pass_ends != 1 || pass_end_records != 16 * FRAGMENTS)
      fail($sformatf("egr0 ended %0d passes, the first after %0d records, expected one after %0d",
                     pass_ends, pass_end_records, 16 * FRAGMENTS));
    finish();
  end

endmodule
