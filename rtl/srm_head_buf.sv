// Per-way head buffers, filled by link bypass and by staging row refills.
module srm_head_buf #(
  parameter int WAYS = 6,
  localparam int PAGES = 64 / WAYS,
  localparam int SLOT_BITS = $clog2(PAGES),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // PASS STATE
  input  logic                          tag,
  input  logic [WAYS-1:0]               out,
  input  logic [WAYS-1:0]               clear,          // drop what the way holds
  // TREE
  input  logic [WAYS-1:0]               pop_select,
  input  logic                          run,
  output logic [WAYS-1:0]               cand_valid,
  output logic [WAYS-1:0]               cand_out,
  output logic [WAYS-1:0][63:0]         cand_key,
  output logic [127:0]                  pop_record,
  output logic [WAYS-1:0]               run_done,       // last record of the run popped
  // PAGE AT EACH FETCH POINTER
  input  logic [WAYS-1:0][SLOT_BITS-1:0] fetch_slot,
  input  logic [WAYS-1:0]               page_staged,
  input  logic [WAYS-1:0]               page_complete,
  input  logic [WAYS-1:0][3:0]          page_last,      // record count less one
  input  logic [WAYS-1:0]               page_eor,
  input  logic [WAYS-1:0]               page_tag,
  input  logic [WAYS-1:0]               flush_step,
  output logic [WAYS-1:0]               page_done,
  // REFILL
  output logic [WAYS-1:0]               refill_want,
  output logic [WAYS-1:0][7:0]          refill_addr,
  input  logic [WAYS-1:0]               refill_grant,
  input  logic [3:0][127:0]             refill_data,
  // BYPASS
  input  logic                          bypass_fire,
  input  logic [WAY_BITS-1:0]           bypass_way,
  input  logic [SLOT_BITS-1:0]          bypass_slot,
  input  logic [2:0]                    bypass_word,
  input  logic [3:0]                    bypass_last,    // record count less one
  input  logic                          bypass_eor,
  input  logic [255:0]                  bypass_data
);

  // REFILL IN FLIGHT
  logic            load_q;
  logic [WAYS-1:0] load_onehot;
  logic            load_skip;      // first word of the row was bypassed
  logic [1:0]      load_left;      // records in the row less one
  logic            load_eor;

  logic [WAYS-1:0]        grant_skip;
  logic [WAYS-1:0][1:0]   grant_left;
  logic [1:0]             grant_left_any;
  logic [WAYS-1:0]        grant_eor;
  logic [WAYS-1:0][127:0] pop_term;

  // BYPASS RECORDS
  logic bypass_second;
  logic bypass_first_last;
  logic bypass_second_last;
  logic bypass_end;

  assign bypass_second = bypass_last != {bypass_word, 1'b0};
  assign bypass_first_last = bypass_eor && bypass_last == {bypass_word, 1'b0};
  assign bypass_second_last = bypass_eor && bypass_last == {bypass_word, 1'b1};
  assign bypass_end = bypass_word == bypass_last[3:1];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    // STATE
    logic              head_valid;
    logic              next_valid;
    logic              row_valid;
    logic [127:0]      head_record;
    logic              head_last;
    logic [127:0]      next_record;
    logic              next_last;
    logic [3:0][127:0] row_record;    // next record first
    logic [1:0]        row_left;      // records in the row less one
    logic              row_eor;
    logic [2:0]        word;          // next word of the page at the fetch pointer

    logic         pop;
    logic         load;
    logic         bypass;
    logic         fetch_ok;
    logic         last_row;
    logic         row_next_last;
    logic         row_end;
    logic         row_load;
    logic         take_row;
    logic         head_after;
    logic         next_after;
    logic         row_after;
    logic [1:0]   row_left_after;   // records left after this cycle, less one
    logic         head_load;
    logic         next_load;
    logic         head_clk;
    logic         next_clk;
    logic         row_clk;

    // SELECTS
    assign pop = pop_select[way] && run;
    assign load = load_q && load_onehot[way] && !clear[way];
    assign row_end = row_left == 2'd0;
    assign row_next_last = row_eor && row_end;
    assign take_row = row_valid && (pop || !head_valid || !next_valid);

    // CANDIDATE FOR THE TREE
    // While the way's taken record waits to be popped, the tree replays the
    // record behind it.
    always_comb begin
      if (pop_select[way]) begin
        cand_valid[way] = head_last || next_valid || row_valid;
        cand_out[way] = head_last;
        cand_key[way] = next_valid ? next_record[127:64] : row_record[0][127:64];
      end else begin
        cand_valid[way] = out[way] || head_valid;
        cand_out[way] = out[way];
        cand_key[way] = head_record[127:64];
      end
    end

    assign pop_term[way] = {128{pop_select[way]}} & head_record;
    assign run_done[way] = pop && head_last;

    // OCCUPANCY AFTER THIS CYCLE
    // A refill is read in this cycle and loaded at the end of the next, so the
    // row register must be empty by then whatever the tree does.
    assign head_after = pop ? (next_valid || row_valid) : (head_valid || row_valid);
    assign next_after = pop ? (next_valid && row_valid) : (head_valid && (next_valid || row_valid));
    assign row_after = load || (row_valid && !(take_row && row_end));
    assign row_left_after = load ? load_left : (row_left - 2'(take_row));

    // REFILL REQUEST
    assign fetch_ok = (page_tag[way] == tag) ^ out[way];
    assign last_row = word[2:1] == page_last[way][3:2];
    assign refill_want[way] = page_staged[way] && page_complete[way] && fetch_ok && !clear[way]
                              && (!row_after || (row_left_after == 2'd0 && !next_after));
    assign refill_addr[way] = {6'(way * PAGES + int'(fetch_slot[way])), word[2:1]};
    assign grant_skip[way] = refill_grant[way] && word[0];
    assign grant_left[way] = {2{refill_grant[way]}} & ((last_row ? page_last[way][1:0] : 2'd3) - {word[0], 1'b0});
    assign grant_eor[way] = refill_grant[way] && last_row && page_eor[way];

    // BYPASS OF A LINK WORD
    assign bypass = bypass_fire && bypass_way == WAY_BITS'(way) && !clear[way]
                    && !head_valid && !next_valid && !row_valid && !load
                    && bypass_slot == fetch_slot[way] && bypass_word == word && fetch_ok;

    assign page_done[way] = (refill_grant[way] && last_row) || (bypass && bypass_end);

    // FETCH POSITION
    always_ff @(posedge clk) begin
      if (!rst_n)
        word <= '0;
      else if (flush_step[way])
        word <= '0;
      else if (refill_grant[way])
        word <= last_row ? 3'd0 : {word[2:1] + 2'd1, 1'b0};
      else if (bypass)
        word <= bypass_end ? 3'd0 : word + 3'd1;
    end

    // VALID FLAGS
    always_ff @(posedge clk) begin
      if (!rst_n || clear[way]) begin
        head_valid <= 1'b0;
        next_valid <= 1'b0;
        row_valid <= 1'b0;
      end else begin
        head_valid <= head_after || bypass;
        next_valid <= bypass ? bypass_second : next_after;
        row_valid <= row_after;
      end
    end

    // HEAD AND NEXT RECORDS
    assign head_load = !clear[way] && (pop ? (next_valid || row_valid) : (!head_valid && (bypass || row_valid)));
    assign next_load = !clear[way] && (bypass ? bypass_second : (take_row && (pop ? next_valid : head_valid)));

    srm_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (pop && next_valid) begin
        head_record <= next_record;
        head_last <= next_last;
      end else if (bypass) begin
        head_record <= bypass_data[127:0];
        head_last <= bypass_first_last;
      end else begin
        head_record <= row_record[0];
        head_last <= row_next_last;
      end
    end

    srm_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_load),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (bypass) begin
        next_record <= bypass_data[255:128];
        next_last <= bypass_second_last;
      end else begin
        next_record <= row_record[0];
        next_last <= row_next_last;
      end
    end

    // REFILLED ROW
    // The row shifts down as records leave it, so its next record is always
    // in the first slot and no index reaches the tree.
    assign row_load = load || take_row;

    srm_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_load),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (load) begin
        row_record[0] <= load_skip ? refill_data[2] : refill_data[0];
        row_record[1] <= load_skip ? refill_data[3] : refill_data[1];
        row_record[2] <= refill_data[2];
        row_left <= load_left;
        row_eor <= load_eor;
      end else begin
        row_record[0] <= row_record[1];
        row_record[1] <= row_record[2];
        row_record[2] <= row_record[3];
        row_left <= row_left - 2'd1;
      end
      row_record[3] <= refill_data[3];
    end
  end

  // POPPED RECORD AND GRANTED ROW
  always_comb begin
    pop_record = '0;
    grant_left_any = '0;
    for (int way = 0; way < WAYS; way++) begin
      pop_record = pop_record | pop_term[way];
      grant_left_any = grant_left_any | grant_left[way];
    end
  end

  // REFILL LOAD STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      load_q <= 1'b0;
    else
      load_q <= |refill_grant;
  end

  always_ff @(posedge clk) begin
    if (|refill_grant) begin
      load_onehot <= refill_grant;
      load_skip <= |grant_skip;
      load_left <= grant_left_any;
      load_eor <= |grant_eor;
    end
  end

endmodule
