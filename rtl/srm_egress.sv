// Pop, hold and output stages of the lane's egress stream.
module srm_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pop,            // winner stage holds a taken record
  input  logic         pass_end,       // winner stage ends the pass
  input  logic [127:0] pop_record,
  output logic         run,            // room for the next record
  output logic         taken,          // record accepted by the host
  output logic [127:0] egr_tdata,
  output logic         egr_tlast,
  output logic         egr_tvalid,
  input  logic         egr_tready
);

  // POP STAGE
  logic         pop_valid;
  logic         pop_end;
  logic [127:0] pop_data;
  logic         pop_clk;

  // HOLD STAGE
  logic         hold_valid;
  logic         hold_last;
  logic [127:0] hold_data;
  logic         hold_clk;

  // SKID
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         skid_clk;

  logic emit;
  logic emit_last;
  logic out_free;

  // The whole pipeline moves on the registered skid state, so egr_tready
  // reaches only the output and skid registers.
  assign run = !skid_valid;
  assign out_free = !egr_tvalid || egr_tready;

  // The held record leaves once its successor is taken or the pass has ended.
  assign emit = run && hold_valid && (pop_valid || pop_end || hold_last);
  assign emit_last = hold_last || (pop_end && !pop_valid);

  srm_clock_gate u_pop_gate (
    .clk     (clk),
    .enable  (run && pop),
    .scan_en (scan_en),
    .gclk    (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_data <= pop_record;
  end

  srm_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (run && pop_valid),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pop_data;
    hold_last <= pop_end;
  end

  srm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (emit && !out_free),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= hold_data;
    skid_last <= emit_last;
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_end <= 1'b0;
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (run) begin
        pop_valid <= pop;
        pop_end <= pass_end;
        hold_valid <= pop_valid || (hold_valid && !emit);
      end
      skid_valid <= skid_valid ? !out_free : (emit && !out_free);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
      egr_tlast <= 1'b0;
    end else if (out_free) begin
      egr_tvalid <= skid_valid || emit;
      egr_tlast <= skid_valid ? skid_last : (emit && emit_last);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid)
      egr_tdata <= skid_data;
    else if (out_free && emit)
      egr_tdata <= hold_data;
  end

  assign taken = egr_tvalid && egr_tready;

endmodule
