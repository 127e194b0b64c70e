module srm_stall_monitor #(
  parameter string NAME  = "ready",
  parameter int    LIMIT = 1           // longest low run allowed, in cycles
) (
  input logic clk,
  input logic rst_n,
  input logic ready
);

  // Counting starts at the first high after reset, so the low run that reset begins is skipped.
  // In a lane that run holds the run table's clearing sweep, which is internal to the lane.
  bit armed;
  bit shown;
  bit reported;
  int run;
  int longest;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed <= 1'b0;
      run <= 0;
    end else if (ready === 1'b1) begin
      if (!shown || (armed && run > longest)) begin
        $display("BOUND %s low max %0d cycles, limit %0d", NAME, armed && run > longest ? run : longest, LIMIT);
        shown <= 1'b1;
      end
      if (armed && run > longest)
        longest <= run;
      armed <= 1'b1;
      run <= 0;
    end else if (armed) begin
      run <= run + 1;
      if (run + 1 > LIMIT && !reported) begin
        reported <= 1'b1;
        $error("BOUND %s low for more than %0d cycles", NAME, LIMIT);
      end
    end
  end

endmodule
