// Link receive, page allocation and staging writes of a lane.
module srm_lane_feed #(
  parameter int WAYS = 6,
  localparam int PAGES = 64 / WAYS,
  localparam int SLOT_BITS = $clog2(PAGES),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  // LINK
  input  logic                           feed_valid,
  output logic                           feed_ready,
  input  logic [255:0]                   feed_data,
  input  logic [3:0]                     feed_way,
  input  logic [2:0]                     feed_word,
  input  logic [4:0]                     feed_count,
  input  logic                           feed_eor,
  input  logic                           feed_last,
  input  logic                           feed_tag,
  output logic                           fragment_start,
  input  logic                           table_block,    // run table takes no fragment next cycle
  // WRITE STAGE
  output logic                           write_valid,
  output logic                           write_pair,
  output logic [7:0]                     write_addr,
  output logic [255:0]                   write_data,
  input  logic                           write_fire,
  output logic [WAY_BITS-1:0]            write_way,
  output logic [SLOT_BITS-1:0]           write_slot,
  output logic [2:0]                     write_word,
  output logic [3:0]                     write_last,     // record count less one
  output logic                           write_eor,
  // PAGE LISTS
  input  logic                           tag,
  input  logic [WAYS-1:0][SLOT_BITS-1:0] fetch_slot,
  input  logic [WAYS-1:0]                fetch_wrap,
  output logic [WAYS-1:0]                page_staged,
  output logic [WAYS-1:0]                page_complete,
  output logic [WAYS-1:0][3:0]           page_last,
  output logic [WAYS-1:0]                page_eor,
  output logic [WAYS-1:0]                page_tag,
  output logic                           page_alloc,
  output logic                           tag_busy        // a word or page of the current tag is held
);

  // LINK HANDSHAKE
  localparam int ENTRY_BITS = 256 + WAY_BITS + 3 + 4 + 4;

  logic                  accept;
  logic                  boundary;       // next word opens a fragment
  logic                  boundary_next;
  logic [ENTRY_BITS-1:0] link_entry;

  assign accept = feed_valid && feed_ready;
  assign fragment_start = accept && boundary;
  assign boundary_next = accept ? feed_last : boundary;
  assign link_entry = {feed_data, WAY_BITS'(feed_way), feed_word, 4'(feed_count - 5'd1),
                      feed_eor, feed_last, feed_tag, boundary};

  // FEED REGISTER AND SKID
  // A refill takes the SRAMs in the cycle it is asked for and holds the
  // write stage, so a word accepted meanwhile waits in the skid register.
  logic                  fr_valid;
  logic                  sk_valid;
  logic                  ws_valid;
  logic                  move;
  logic                  fr_free;
  logic                  fr_load;
  logic                  sk_load;
  logic                  sk_valid_next;
  logic [ENTRY_BITS-1:0] fr_entry;
  logic [ENTRY_BITS-1:0] sk_entry;
  logic                  link_clk;
  logic                  skid_clk;

  assign move = fr_valid && (!ws_valid || write_fire);
  assign fr_free = !fr_valid || move;
  assign fr_load = fr_free && (sk_valid || accept);
  assign sk_load = accept && !fr_free;
  assign sk_valid_next = sk_load || (sk_valid && !fr_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= 1'b1;
      feed_ready <= 1'b0;
      fr_valid <= 1'b0;
      sk_valid <= 1'b0;
    end else begin
      boundary <= boundary_next;
      feed_ready <= !sk_valid_next && !(boundary_next && table_block);
      fr_valid <= fr_load || (fr_valid && !move);
      sk_valid <= sk_valid_next;
    end
  end

  srm_clock_gate u_link_gate (
    .clk     (clk),
    .enable  (fr_load),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    fr_entry <= sk_valid ? sk_entry : link_entry;
  end

  srm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (sk_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    sk_entry <= link_entry;
  end

  logic [255:0]        fr_data;
  logic [WAY_BITS-1:0] fr_way;
  logic [2:0]          fr_word;
  logic [3:0]          fr_last_record;
  logic                fr_eor;
  logic                fr_end;          // last word of the fragment
  logic                fr_tag;
  logic                fr_first;
  logic                sk_tag;

  assign {fr_data, fr_way, fr_word, fr_last_record, fr_eor, fr_end, fr_tag, fr_first} = fr_entry;
  assign sk_tag = sk_entry[1];

  // WRITE STAGE
  logic                 ws_end;
  logic                 ws_tag;
  logic [SLOT_BITS-1:0] current_slot;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ws_valid <= 1'b0;
    else
      ws_valid <= move || (ws_valid && !write_fire);
  end

  srm_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fr_data;
    write_way <= fr_way;
    write_slot <= fr_first ? alloc_slot : current_slot;
    write_word <= fr_word;
    write_last <= fr_last_record;
    write_eor <= fr_eor;
    ws_end <= fr_end;
    ws_tag <= fr_tag;
  end

  assign write_valid = ws_valid;
  assign write_pair = write_word[0];
  assign write_addr = {6'(int'(write_way) * PAGES + int'(write_slot)), write_word[2:1]};

  // PAGE ALLOCATION
  logic [WAYS-1:0][SLOT_BITS-1:0] fill_slot;
  logic [WAYS-1:0]                fill_wrap;
  logic                           open_valid;      // page whose words are still arriving
  logic [WAY_BITS-1:0]            open_way;
  logic [SLOT_BITS-1:0]           open_slot;

  assign alloc_slot = fill_slot[fr_way];
  assign page_alloc = move && fr_first;

  always_ff @(posedge clk) begin
    if (page_alloc)
      current_slot <= alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_valid <= 1'b0;
    else if (page_alloc)
      open_valid <= 1'b1;
    else if (write_fire && ws_end)
      open_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (page_alloc) begin
      open_way <= fr_way;
      open_slot <= alloc_slot;
    end
  end

  // PAGE LISTS
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [3:0] meta_last [PAGES];
    logic       meta_eor  [PAGES];
    logic       meta_tag  [PAGES];
    logic       alloc_here;

    assign alloc_here = page_alloc && fr_way == WAY_BITS'(way);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_slot[way] <= '0;
        fill_wrap[way] <= 1'b0;
      end else if (alloc_here) begin
        if (fill_slot[way] == SLOT_BITS'(PAGES - 1)) begin
          fill_slot[way] <= '0;
          fill_wrap[way] <= !fill_wrap[way];
        end else begin
          fill_slot[way] <= fill_slot[way] + 1'b1;
        end
      end
    end

    for (genvar slot = 0; slot < PAGES; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (alloc_here && alloc_slot == SLOT_BITS'(slot)) begin
          meta_last[slot] <= fr_last_record;
          meta_eor[slot] <= fr_eor;
          meta_tag[slot] <= fr_tag;
        end
      end
    end

    assign page_staged[way] = fetch_slot[way] != fill_slot[way] || fetch_wrap[way] != fill_wrap[way];
    assign page_complete[way] = !(open_valid && open_way == WAY_BITS'(way) && open_slot == fetch_slot[way]);
    assign page_last[way] = meta_last[fetch_slot[way]];
    assign page_eor[way] = meta_eor[fetch_slot[way]];
    assign page_tag[way] = meta_tag[fetch_slot[way]];
  end

  // CURRENT TAG HELD
  assign tag_busy = |(page_staged & ~(page_tag ^ {WAYS{tag}}))
                    || (feed_valid && feed_tag == tag)
                    || (fr_valid && fr_tag == tag)
                    || (sk_valid && sk_tag == tag)
                    || (ws_valid && ws_tag == tag);

endmodule
