// Lane registers on the cfg bus and the pass control of the lane.
module srm_lane_regs #(
  parameter int WAYS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // REGISTER BUS
  input  logic                 cfg_valid,
  input  logic                 cfg_we,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  // RUN TABLE
  output logic                 op_valid,
  output logic                 op_read,
  output logic [6:0]           op_run,
  input  logic                 op_done,
  input  logic [33:0]          op_data,
  input  logic                 end_busy,
  output logic [WAYS-1:0][6:0] current_run,
  output logic [WAYS-1:0]      run_end,
  // PASS CONTROL
  input  logic                 tree_busy,
  input  logic                 pop_held,       // a popped record waits for the egress
  input  logic                 pass_end,
  input  logic                 stalled,
  input  logic [WAYS-1:0]      run_done,
  input  logic                 tag_busy,
  input  logic                 feed_ready,
  output logic                 pass_start,
  output logic [WAYS-1:0]      start_out,      // out flags that the next pass starts with
  output logic                 running,
  output logic                 abort,
  output logic                 tag,
  output logic [WAYS-1:0]      out,
  output logic [WAYS-1:0]      clear,
  output logic                 rel_pass,
  // COUNTS
  input  logic                 record_taken,
  input  logic                 page_alloc,
  input  logic                 page_release
);

  // REQUEST REGISTER
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic        request_msb;   // bit 31 of the write data
  logic [12:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_msb <= cfg_wdata[31];
      request_wdata <= cfg_wdata[12:0];
    end
  end

  // DECODE
  logic            write;
  logic            ctrl_write;
  logic            select_write;
  logic            way_write;
  logic [WAYS-1:0] next_write;
  logic            table_read;
  logic            table_assign;
  logic [WAYS-1:0] held_below;    // the written run is already in WAY_NEXT of a lower way
  logic            armed;
  logic            aborting;
  logic            abort_wait;    // an abort request waits for a held pop
  logic            abort_request;
  logic [5:0]      guard;

  assign write = request && request_we;
  assign ctrl_write = write && request_addr == 8'h00;
  assign select_write = write && request_addr == 8'h40;
  assign way_write = write && request_addr[7:4] == 4'h1 && !armed;
  assign table_read = request && !request_we && (request_addr == 8'h41 || request_addr == 8'h42);
  // A run that a lower way already holds stays with that way, so its descriptor is kept.
  assign table_assign = way_write && request_addr[3:0] < 4'(WAYS) && request_msb && !(|held_below);
  // The record that the tree popped last is the aborted pass's final record, and it is read from
  // its way's head buffer when the egress takes it. An abort clears the head buffers, so it waits
  // while the egress holds that pop off; the tree makes no step in the meantime.
  assign abort_request = (ctrl_write && request_wdata[1] && running) || abort_wait;
  assign abort = abort_request && !pop_held;

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    assign next_write[way] = way_write && request_addr[3:0] == 4'(way);
  end

  // PASS CONTROL
  logic [WAYS-1:0] next_valid;
  logic [WAYS-1:0] current_valid;

  // A pass starts once the last one has left the tree, its run ends are
  // written back and an abort has finished its discard.
  assign pass_start = armed && !running && !aborting && !tree_busy && !end_busy;
  assign start_out = ~next_valid;
  assign clear = {WAYS{abort}} & ~out;
  assign run_end = run_done | clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      tag <= 1'b0;
      rel_pass <= 1'b0;
      out <= '1;
    end else begin
      armed <= (armed && !pass_start) || (ctrl_write && request_wdata[0]);
      running <= pass_start || (running && !pass_end && !abort);
      tag <= tag ^ pass_start;
      rel_pass <= pass_start;
      if (pass_start)
        out <= start_out;
      else if (abort)
        out <= '1;
      else
        out <= out | run_done;
    end
  end

  // Words of the aborted tag that the top had already picked may still reach
  // the link after the acknowledge, so the discard lasts 48 cycles with
  // feed_ready high after the acknowledge cycle: four fragments of eight
  // words and the top's snoop and link pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborting <= 1'b0;
      abort_wait <= 1'b0;
    end else begin
      aborting <= abort || (aborting && (guard != 6'd0 || tag_busy));
      abort_wait <= abort_request && pop_held;
    end
  end

  always_ff @(posedge clk) begin
    if (abort)
      guard <= 6'd48;
    else
      guard <= guard - 6'(guard != 6'd0 && feed_ready && !cfg_ack);
  end

  // WAY ASSIGNMENT
  logic [WAYS-1:0][5:0] next_sender;
  logic [WAYS-1:0][6:0] next_run;
  logic [WAYS-1:0][5:0] current_sender;
  logic [6:0]           run_select;
  logic                 block_clk;

  for (genvar way = 0; way < WAYS; way++) begin : g_below
    assign held_below[way] = next_valid[way] && next_run[way] == request_wdata[6:0] && 4'(way) < request_addr[3:0];
  end

  srm_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (!rst_n || write || pass_start),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    always_ff @(posedge block_clk) begin
      if (!rst_n || pass_start) begin
        next_valid[way] <= 1'b0;
        next_sender[way] <= '0;
        next_run[way] <= '0;
      end else if (next_write[way]) begin
        next_valid[way] <= request_msb;
        next_sender[way] <= request_wdata[12:7];
        next_run[way] <= request_wdata[6:0];
      end
    end

    always_ff @(posedge block_clk) begin
      if (!rst_n) begin
        current_valid[way] <= 1'b0;
        current_sender[way] <= '0;
        current_run[way] <= '0;
      end else if (pass_start) begin
        current_valid[way] <= next_valid[way];
        current_sender[way] <= next_sender[way];
        current_run[way] <= next_run[way];
      end
    end
  end

  always_ff @(posedge block_clk) begin
    if (!rst_n)
      run_select <= '0;
    else if (select_write)
      run_select <= request_wdata[6:0];
  end

  // RUN TABLE ACCESS
  logic op_state;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= (op_valid && !op_done) || table_read || table_assign;
  end

  always_ff @(posedge clk) begin
    if (table_read || table_assign) begin
      op_read <= table_read;
      op_state <= request_addr[1];
      op_run <= table_read ? run_select : request_wdata[6:0];
    end
  end

  // COUNTERS
  // The end of a pass and the host's accept are registered once before they
  // are counted, to keep the carry chains out of the tree and port paths.
  logic [31:0] pass_count;
  logic [31:0] record_count;
  logic [6:0]  staged_pages;
  logic        pass_ended;
  logic        record_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ended <= 1'b0;
      record_counted <= 1'b0;
      pass_count <= '0;
      record_count <= '0;
      staged_pages <= '0;
    end else begin
      pass_ended <= pass_end || abort;
      record_counted <= record_taken;
      pass_count <= pass_count + 32'(pass_ended);
      record_count <= record_count + 32'(record_counted);
      staged_pages <= staged_pages + 7'(page_alloc) - 7'(page_release);
    end
  end

  // RUN STATE
  logic [WAYS-1:0] on_way;
  logic [WAYS-1:0] in_pass;
  logic [3:0]      state_way;
  logic [31:0]     state_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign in_pass[way] = current_valid[way] && !out[way] && current_run[way] == run_select;
    assign on_way[way] = in_pass[way] || (next_valid[way] && next_run[way] == run_select);
  end

  always_comb begin
    state_way = '0;
    for (int way = WAYS - 1; way >= 0; way--)
      if (on_way[way])
        state_way = 4'(way);
  end

  assign state_word = {24'd0, state_way, op_data[33], running && |in_pass, op_data[32], |on_way};

  // READ DATA
  logic [31:0] read_word;
  logic        ack_next;

  always_comb begin
    read_word = '0;
    case (request_addr)
      8'h01: read_word = {16'd0, 8'(WAYS), 4'd0, aborting || abort_wait, stalled, armed, running};
      8'h02: read_word = pass_count;
      8'h03: read_word = record_count;
      8'h04: read_word = {25'd0, staged_pages};
      8'h40: read_word = {25'd0, run_select};
      default: begin
        for (int way = 0; way < WAYS; way++) begin
          if (request_addr == 8'h10 + 8'(way))
            read_word = {next_valid[way], 18'd0, next_sender[way], next_run[way]};
          if (request_addr == 8'h20 + 8'(way))
            read_word = {current_valid[way], current_valid[way] && out[way], 17'd0,
                         current_sender[way], current_run[way]};
        end
      end
    endcase
  end

  // ACKNOWLEDGE
  assign ack_next = (request && !table_read && !table_assign) || op_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= ack_next;
  end

  always_ff @(posedge clk) begin
    if (op_done && op_read)
      cfg_rdata <= op_state ? state_word : op_data[31:0];
    else if (request && !request_we)
      cfg_rdata <= read_word;
    else
      cfg_rdata <= '0;
  end

endmodule
