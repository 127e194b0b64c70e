// Run descriptors of a lane in the 128x64 SRAM.
module srm_run_table #(
  parameter int WAYS = 6,
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // FRAGMENTS
  input  logic                 fragment_start,
  input  logic [6:0]           fragment_run,
  input  logic [4:0]           fragment_count,
  input  logic                 fragment_eor,
  output logic                 table_block,     // no fragment may open next cycle
  // RUN ENDS
  input  logic [WAYS-1:0]      run_end,
  input  logic [WAYS-1:0][6:0] current_run,
  input  logic [WAYS-1:0]      pop,
  input  logic                 pass_start,
  output logic                 end_busy,
  // REGISTER ACCESS
  input  logic                 op_valid,        // held until op_done
  input  logic                 op_read,
  input  logic [6:0]           op_run,
  output logic                 op_done,
  output logic [33:0]          op_data          // ended, end of run staged, emitted, staged
);

  // CLEARING SWEEP
  logic       sweep_on;
  logic [6:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_on <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_on) begin
      sweep_on <= sweep_addr != 7'd127;
      sweep_addr <= sweep_addr + 7'd1;
    end
  end

  // FRAGMENT EVENT
  logic       event_q;
  logic [6:0] event_run;
  logic [4:0] event_count;
  logic       event_eor;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= 1'b0;
    else
      event_q <= fragment_start;
  end

  always_ff @(posedge clk) begin
    if (fragment_start) begin
      event_run <= fragment_run;
      event_count <= fragment_count;
      event_eor <= fragment_eor;
    end
  end

  // RUN ENDS AND REGISTER ACCESSES
  logic [WAYS-1:0]     end_pending;
  logic [WAYS-1:0]     end_pick;
  logic [WAY_BITS-1:0] end_way;
  logic                end_any;
  logic                op_issued;
  logic                op_wait;
  logic                go_next;
  logic                go_q;
  logic                go_end;
  logic [WAY_BITS-1:0] go_way;
  logic                read_q;
  logic                assign_q;

  assign end_any = |end_pending;
  assign end_pick = end_pending & ~(end_pending - 1'b1);
  assign op_wait = op_valid && !op_issued;

  always_comb begin
    end_way = '0;
    for (int way = 0; way < WAYS; way++)
      end_way = end_way | ({WAY_BITS{end_pick[way]}} & WAY_BITS'(way));
  end

  // An access other than a fragment update starts only two cycles clear of
  // one, and the link holds new fragments back while one waits.
  assign go_next = !sweep_on && !fragment_start && !event_q && !go_q && (end_any || op_wait);
  assign table_block = sweep_on || fragment_start || go_next || end_any || op_wait;
  assign end_busy = end_any || (go_q && go_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= '0;
      go_q <= 1'b0;
      op_issued <= 1'b0;
      read_q <= 1'b0;
      assign_q <= 1'b0;
    end else begin
      end_pending <= (end_pending & ~(end_pick & {WAYS{go_next}})) | run_end;
      go_q <= go_next;
      op_issued <= (op_issued || (go_next && !end_any)) && !op_done;
      read_q <= go_q && !go_end && op_read;
      assign_q <= go_q && !go_end && !op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (go_next) begin
      go_end <= end_any;
      go_way <= end_way;
    end
  end

  assign op_done = read_q || assign_q;

  // EMITTED RECORDS PER WAY
  logic [WAYS-1:0][15:0] emitted;
  logic [15:0]           emitted_next;

  always_comb begin
    emitted_next = '0;
    for (int way = 0; way < WAYS; way++)
      emitted_next = emitted_next | ({16{pop[way]}} & emitted[way]);
    emitted_next = emitted_next + 16'd1;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    always_ff @(posedge clk) begin
      if (pass_start)
        emitted[way] <= '0;
      else if (pop[way])
        emitted[way] <= emitted_next;
    end
  end

  // READ-MODIFY-WRITE
  logic        back_q;
  logic        back_end;
  logic [6:0]  back_run;
  logic [4:0]  back_count;
  logic        back_eor;
  logic [15:0] back_emitted;
  logic [63:0] read_data;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      back_q <= 1'b0;
    else
      back_q <= event_q || (go_q && go_end);
  end

  always_ff @(posedge clk) begin
    if (event_q) begin
      back_end <= 1'b0;
      back_run <= event_run;
      back_count <= event_count;
      back_eor <= event_eor;
    end else if (go_q && go_end) begin
      back_end <= 1'b1;
      back_run <= current_run[go_way];
      back_emitted <= emitted[go_way];
    end
  end

  always_comb begin
    write_data = '0;
    if (back_q && back_end)
      write_data[33:0] = {1'b1, read_data[32], back_emitted, read_data[15:0]};
    else if (back_q)
      write_data[33:0] = {read_data[33], read_data[32] || back_eor, read_data[31:16],
                          read_data[15:0] + 16'(back_count)};
  end

  // SRAM PORT
  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_addr;

  always_comb begin
    ram_ce = 1'b1;
    ram_we = 1'b1;
    if (sweep_on) begin
      ram_addr = sweep_addr;
    end else if (back_q) begin
      ram_addr = back_run;
    end else if (event_q) begin
      ram_we = 1'b0;
      ram_addr = event_run;
    end else if (go_q && go_end) begin
      ram_we = 1'b0;
      ram_addr = current_run[go_way];
    end else begin
      ram_ce = go_q;
      ram_we = !op_read;
      ram_addr = op_run;
    end
  end

  srm_ram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  assign op_data = read_data[33:0];

endmodule
