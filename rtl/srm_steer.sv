// Steer: queues per way, page shares, lane transfers and window read scheduling.
module srm_steer
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // released fragments
  input  logic                queue_valid,
  input  logic [6:0]          queue_slot,
  input  logic [1:0]          queue_lane,
  input  logic [WAY_BITS-1:0] queue_way,
  input  logic                queue_tag,
  input  logic                queue_end,
  input  logic                queue_own,
  input  logic                queue_pair,
  input  logic [6:0]          queue_run,
  input  logic [4:0]          queue_count,

  // slot table read at a pick
  output logic [6:0]            pick_slot,
  input  logic [4:0]            pick_count,
  input  logic                  pick_pair,
  input  logic [6:0]            pick_run,
  input  logic                  pick_end,
  input  logic                  pick_tag,
  input  logic                  pick_discard,
  output logic                  dropped,         // a discarded fragment left its queue
  output logic [6:0]            dropped_slot,
  output logic [1:0]            dropped_lane,
  output logic [WAY_BITS-1:0]   dropped_way,
  output logic [LANES-1:0]      finish_valid,
  output logic [LANES-1:0][6:0] finish_slot,

  // credit events
  output logic                           moved_valid,
  output logic [1:0]                     moved_lane,
  output logic [WAY_BITS-1:0]            moved_way,
  output logic [WAYS-1:0][PAGE_BITS-1:0] pages [LANES],

  // window reads
  output logic [3:0]        read_enable,
  output logic [3:0][7:0]   read_address,
  input  logic [3:0][255:0] read_data,
  input  logic              write_busy,
  input  logic              write_pair,

  // links
  output logic [LANES-1:0]                 link_valid,
  output logic [LANES-1:0][255:0]          link_data,
  output logic [LANES-1:0][FIELD_BITS-1:0] link_fields,
  input  logic [LANES-1:0]                 link_free,       // the link register can take a word in this cycle
  input  logic [LANES-1:0]                 page_release,
  input  logic [LANES-1:0][WAY_BITS-1:0]   page_release_way
);

  // QUEUES
  // A pick is chosen in one cycle, reads the slot table in the next and takes effect in the third.
  logic [WAYS-1:0]      queue_busy [LANES];
  logic [WAYS-1:0][6:0] queue_head [LANES];
  logic [WAYS-1:0][6:0] queue_tail [LANES];
  logic [6:0]           successor [SLOTS];
  logic [SLOTS-1:0]     successor_clk;
  logic                 pick_valid;
  logic [1:0]           pick_lane;
  logic [WAY_BITS-1:0]  pick_way;
  logic                 taken_valid;
  logic [1:0]           taken_lane;
  logic [WAY_BITS-1:0]  taken_way;
  logic [6:0]           taken_slot;
  logic [6:0]           taken_successor;
  logic [4:0]           taken_count;
  logic                 taken_pair;
  logic [6:0]           taken_run;
  logic                 taken_end;
  logic                 taken_tag;
  logic                 taken_discard;
  logic                 single;
  logic                 direct;
  logic                 append;
  logic [LANES-1:0]     lane_idle;
  logic                 target_busy;
  logic [6:0]           target_tail;

  assign target_busy = queue_busy[queue_lane][queue_way];
  assign target_tail = queue_tail[queue_lane][queue_way];

  // The fragment that passes in this cycle goes straight to an idle lane, which keeps the latency
  // budget.
  assign direct = queue_valid & queue_own & !taken_valid & lane_idle[queue_lane] & !target_busy
                  & pages[queue_lane][queue_way] < PAGE_BITS'(PAGE_SHARE);
  assign append = queue_valid & !direct;
  assign single = queue_tail[taken_lane][taken_way] == taken_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_successor
    logic [6:0] stored;

    srm_clock_gate u_gate (
      .clk     (clk),
      .enable  (append & target_busy & target_tail == 7'(s)),
      .scan_en (scan_en),
      .gclk    (successor_clk[s])
    );

    always_ff @(posedge successor_clk[s]) begin
      stored <= queue_slot;
    end

    assign successor[s] = stored;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (taken_valid && taken_lane == 2'(n) && taken_way == WAY_BITS'(w))
          queue_head[n][w] <= single ? queue_slot : taken_successor;
        else if (append && queue_lane == 2'(n) && queue_way == WAY_BITS'(w) && !queue_busy[n][w])
          queue_head[n][w] <= queue_slot;
        if (append && queue_lane == 2'(n) && queue_way == WAY_BITS'(w))
          queue_tail[n][w] <= queue_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++)
        queue_busy[n] <= '0;
    end else begin
      for (int n = 0; n < LANES; n++)
        for (int w = 0; w < WAYS; w++)
          if (append && queue_lane == 2'(n) && queue_way == WAY_BITS'(w))
            queue_busy[n][w] <= 1'b1;
          else if (taken_valid && taken_lane == 2'(n) && taken_way == WAY_BITS'(w) && single)
            queue_busy[n][w] <= 1'b0;
    end
  end

  // PICK
  logic [WAYS-1:0]                eligible [LANES];
  logic [LANES-1:0]               wants;
  logic [LANES-1:0][1:0]          waiting;
  logic [1:0]                     lane_pointer;
  logic [LANES-1:0][WAY_BITS-1:0] way_pointer;
  logic [LANES-1:0][WAY_BITS-1:0] chosen_way;
  logic [1:0]                     chosen_lane;

  // Queues with a pick in flight wait, because their heads and page counts are not yet updated.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < WAYS; w++)
        eligible[n][w] = queue_busy[n][w] & pages[n][w] < PAGE_BITS'(PAGE_SHARE)
                         & !(pick_valid & pick_lane == 2'(n) & pick_way == WAY_BITS'(w))
                         & !(taken_valid & taken_lane == 2'(n) & taken_way == WAY_BITS'(w));
      wants[n] = 3'(waiting[n]) + 3'(pick_valid & pick_lane == 2'(n)) + 3'(taken_valid & taken_lane == 2'(n)) < 3'd2
                 & |eligible[n];
    end
  end

  // Round robin over the ways of each lane, then over the lanes.
  always_comb begin
    for (int n = 0; n < LANES; n++)
      chosen_way[n] = WAY_BITS'(round_robin(128'(eligible[n]), int'(way_pointer[n])));
    chosen_lane = 2'(round_robin(128'(wants), int'(lane_pointer)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      taken_valid <= 1'b0;
      lane_pointer <= '0;
      way_pointer <= '0;
    end else begin
      pick_valid <= |wants;
      taken_valid <= pick_valid;
      if (|wants) begin
        lane_pointer <= chosen_lane + 2'd1;
        way_pointer[chosen_lane] <= chosen_way[chosen_lane] + WAY_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_lane <= chosen_lane;
    pick_way <= chosen_way[chosen_lane];
    pick_slot <= queue_head[chosen_lane][chosen_way[chosen_lane]];
  end

  // An append behind the slot being read writes its successor on the same edge, so the new slot is
  // taken directly.
  always_ff @(posedge clk) begin
    taken_lane <= pick_lane;
    taken_way <= pick_way;
    taken_slot <= pick_slot;
    if (append && target_busy && queue_lane == pick_lane && queue_way == pick_way && target_tail == pick_slot)
      taken_successor <= queue_slot;
    else
      taken_successor <= successor[pick_slot];
    taken_count <= pick_count;
    taken_pair <= pick_pair;
    taken_run <= pick_run;
    taken_end <= pick_end;
    taken_tag <= pick_tag;
    taken_discard <= pick_discard;
  end

  // A discarded fragment leaves its queue without a transfer.
  assign dropped = taken_valid & taken_discard;
  assign dropped_slot = taken_slot;
  assign dropped_lane = taken_lane;
  assign dropped_way = taken_way;
  assign moved_valid = (taken_valid & !taken_discard) | direct;
  assign moved_lane = direct ? queue_lane : taken_lane;
  assign moved_way = direct ? queue_way : taken_way;

  // PAGE SHARES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++)
        pages[n] <= '0;
    end else begin
      for (int n = 0; n < LANES; n++)
        for (int w = 0; w < WAYS; w++)
          pages[n][w] <= pages[n][w]
                         + PAGE_BITS'(moved_valid && moved_lane == 2'(n) && moved_way == WAY_BITS'(w))
                         - PAGE_BITS'(page_release[n] && page_release_way[n] == WAY_BITS'(w));
    end
  end

  // LANE TRANSFERS
  // A fragment is {slot, pair, way, run, count, end of run, tag}, and each lane keeps two picked
  // fragments behind the one in transfer.
  localparam int TRANSFER_BITS = 7 + 1 + WAY_BITS + 7 + 5 + 1 + 1;

  logic [7:0]                     pending [LANES];
  logic [LANES-1:0][6:0]          current_slot;
  logic [LANES-1:0]               current_pair;
  logic [LANES-1:0][WAY_BITS-1:0] current_way;
  logic [LANES-1:0][6:0]          current_run;
  logic [LANES-1:0][4:0]          current_count;
  logic [LANES-1:0]               current_end;
  logic [LANES-1:0]               current_tag;
  logic [LANES-1:0]               issued;
  logic [7:0]                     cleared [LANES];
  logic [LANES-1:0][7:0]          pending_after;
  logic [LANES-1:0]               finishing;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [1:0][TRANSFER_BITS-1:0] held;
    logic                          head;
    logic [TRANSFER_BITS-1:0]      transfer;
    logic                          loading;
    logic                          take_waiting;
    logic                          take_direct;
    logic                          skip;
    logic [TRANSFER_BITS-1:0]      older;
    logic [TRANSFER_BITS-1:0]      newer;
    logic                          pair_next_free;

    assign loading = taken_valid & !taken_discard & taken_lane == 2'(n);
    assign lane_idle[n] = pending[n] == 8'd0 & waiting[n] == 2'd0;
    assign pending_after[n] = pending[n] & ~cleared[n];
    assign finishing[n] = issued[n] & pending_after[n] == 8'd0;
    assign take_waiting = waiting[n] != 2'd0 & (pending[n] == 8'd0 | finishing[n]);
    assign take_direct = direct & queue_lane == 2'(n);
    // With two fragments of different ways waiting, the lane starts the one whose pair the writer
    // leaves free in the next cycle, because the words of a short fragment all sit in one pair.
    assign pair_next_free = write_pair ^ !write_busy;
    assign older = held[head];
    assign newer = held[!head];
    assign skip = waiting[n] == 2'd2 & older[TRANSFER_BITS-9 -: WAY_BITS] != newer[TRANSFER_BITS-9 -: WAY_BITS]
                  & older[TRANSFER_BITS-8] != pair_next_free & newer[TRANSFER_BITS-8] == pair_next_free;
    assign transfer = take_waiting ? (skip ? newer : older)
                                   : {queue_slot, queue_pair, queue_way, queue_run, queue_count, queue_end, queue_tag};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[n] <= '0;
        waiting[n] <= '0;
        head <= 1'b0;
        finish_valid[n] <= 1'b0;
      end else begin
        finish_valid[n] <= finishing[n];
        // Word j of a fragment of c records exists when 2j < c.
        if (take_waiting || take_direct)
          for (int j = 0; j < 8; j++)
            pending[n][j] <= transfer[6:2] > 5'(2 * j);
        else
          pending[n] <= pending_after[n];
        waiting[n] <= waiting[n] + 2'(loading) - 2'(take_waiting);
        head <= head ^ (take_waiting & !skip);
      end
    end

    // A slot goes back to the free list one cycle after its last read, which keeps the scheduler
    // off the free-list path.
    always_ff @(posedge clk) begin
      finish_slot[n] <= current_slot[n];
      if (take_waiting || take_direct)
        {current_slot[n], current_pair[n], current_way[n], current_run[n], current_count[n], current_end[n],
         current_tag[n]} <= transfer;
      if (loading)
        held[head ^ waiting[n][0]] <= {taken_slot, taken_pair, taken_way, taken_run, taken_count, taken_end, taken_tag};
    end
  end

  // READ SCHEDULER
  logic [1:0] credit [LANES];          // odd, even
  logic [1:0] releasing [LANES];
  logic [3:0] request [LANES];
  logic [3:0] upper [LANES];
  logic [3:0] grant [LANES];
  logic [3:0] sram_free;
  logic [1:0] turn;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int m = 0; m < 4; m++) begin
        upper[n][m] = !pending[n][m ^ (2 * int'(current_pair[n]))];
        request[n][m] = (credit[n][m % 2] | releasing[n][m % 2])
                        & (pending[n][m ^ (2 * int'(current_pair[n]))] | pending[n][4 + (m ^ (2 * int'(current_pair[n])))]);
      end
    end
    for (int m = 0; m < 4; m++)
      sram_free[m] = !(write_busy & write_pair == 1'(m / 2));
  end

  // Lanes are served in turn. Each takes the free SRAM that holds its lowest pending word, and the
  // other SRAM of that pair as well when it has a word there and room for it, because the two
  // words of a short fragment share one pair.
  always_comb begin
    logic [3:0] taken;
    logic [3:0] options;
    logic [3:0] rotated;
    logic [3:0] lowest;
    logic [3:0] first;
    logic [1:0] n;

    taken = '0;
    for (int k = 0; k < LANES; k++)
      grant[k] = '0;
    for (int k = 0; k < LANES; k++) begin
      n = turn + 2'(k);
      options = request[n] & sram_free & ~taken;
      rotated = current_pair[n] ? {options[1:0], options[3:2]} : options;
      lowest = rotated & (~rotated + 4'd1);
      first = current_pair[n] ? {lowest[1:0], lowest[3:2]} : lowest;
      grant[n] = first | ({first[2], first[3], first[0], first[1]} & options);
      taken = taken | grant[n];
    end
  end

  // A lane reads at most one even and one odd SRAM in a cycle.
  logic [1:0] issue_upper [LANES];    // odd, even

  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int n = 0; n < LANES; n++)
      cleared[n] = '0;
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < LANES; n++) begin
        if (grant[n][m]) begin
          read_enable[m] = 1'b1;
          read_address[m] = {current_slot[n], upper[n][m]};
          cleared[n][{upper[n][m], 2'(m ^ (2 * int'(current_pair[n])))}] = 1'b1;
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      issued[n] = |grant[n];
      issue_upper[n][0] = grant[n][2] ? upper[n][2] : upper[n][0];
      issue_upper[n][1] = grant[n][3] ? upper[n][3] : upper[n][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else
      turn <= turn + 2'd1;
  end

  // READ DATA
  // Each lane holds one word from an even SRAM and one from an odd SRAM here, and each entry is
  // that parity's credit. A word leaves only for a link register that is free in the same cycle,
  // and the scheduler may refill its entry in that cycle. This puts the lane's feed_ready on the
  // scheduler path, which is the price of a two-cycle credit loop.
  for (genvar n = 0; n < LANES; n++) begin : g_read
    logic [1:0]                 arriving;        // odd, even
    logic [1:0]                 arriving_pair;
    logic [1:0][FIELD_BITS-1:0] arriving_fields;
    logic [1:0][255:0]          entry_data;
    logic [1:0][FIELD_BITS-1:0] entry_fields;
    logic [1:0]                 entry_valid;
    logic                       odd_first;       // with both entries held, the odd word is the older
    logic                       send_odd;
    logic                       move;

    always_ff @(posedge clk) begin
      if (!rst_n)
        arriving <= '0;
      else
        arriving <= {grant[n][1] | grant[n][3], grant[n][0] | grant[n][2]};
    end

    // The odd word goes second when both arrive, so it carries the last flag then.
    always_ff @(posedge clk) begin
      arriving_pair <= {grant[n][3], grant[n][2]};
      for (int parity = 0; parity < 2; parity++)
        arriving_fields[parity] <= {issue_upper[n][parity], grant[n][2 + parity] ^ current_pair[n], 1'(parity),
                                    finishing[n] & (parity == 1 | !(grant[n][1] | grant[n][3])), current_way[n],
                                    current_run[n], current_count[n], current_end[n], current_tag[n]};
    end

    for (genvar parity = 0; parity < 2; parity++) begin : g_entry
      logic                  entry_clk;
      logic [255:0]          stored_data;
      logic [FIELD_BITS-1:0] stored_fields;

      srm_clock_gate u_gate (
        .clk     (clk),
        .enable  (arriving[parity]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= arriving_pair[parity] ? read_data[2 + parity] : read_data[parity];
        stored_fields <= arriving_fields[parity];
      end

      assign entry_data[parity] = stored_data;
      assign entry_fields[parity] = stored_fields;
    end

    assign send_odd = entry_valid[1] & (!entry_valid[0] | odd_first);
    assign move = |entry_valid & link_free[n];
    assign releasing[n] = {move & send_odd, move & !send_odd};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        credit[n] <= 2'b11;
        odd_first <= 1'b0;
      end else begin
        entry_valid[0] <= arriving[0] | (entry_valid[0] & !(move & !send_odd));
        entry_valid[1] <= arriving[1] | (entry_valid[1] & !(move & send_odd));
        credit[n][0] <= (credit[n][0] | (move & !send_odd)) & !(grant[n][0] | grant[n][2]);
        credit[n][1] <= (credit[n][1] | (move & send_odd)) & !(grant[n][1] | grant[n][3]);
        if (arriving[0] && !arriving[1])
          odd_first <= entry_valid[1];
        else if (arriving[1])
          odd_first <= 1'b0;
      end
    end

    assign link_valid[n] = move;
    assign link_data[n] = send_odd ? entry_data[1] : entry_data[0];
    assign link_fields[n] = send_odd ? entry_fields[1] : entry_fields[0];
  end

endmodule
