// Credit pools, run credits, release acknowledgements and the credit return port.
module srm_credit
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [WAYS-1:0]       current_valid [LANES],
  input  logic [WAYS-1:0]       current_ended [LANES],
  input  logic [WAYS-1:0][12:0] current_run [LANES],
  input  logic [WAYS-1:0]       next_valid [LANES],
  input  logic [WAYS-1:0]       next_ended [LANES],
  input  logic [WAYS-1:0][12:0] next_run [LANES],
  input  logic [WAYS-1:0]       rewrite_entry [LANES],
  input  logic [12:0]           rewrite_run,               // {sender, run} of the WAY_NEXT write
  input  logic [LANES-1:0]      lane_tag,
  input  logic                  ended_valid,               // a run released its end-of-run fragment
  input  logic [WAYS-1:0]       ended_select [LANES],
  input  logic                  ended_tag,

  input  logic                           spend_valid,
  input  logic [WAYS-1:0]                spend_select [LANES],     // one-hot lane and way
  input  logic                           spend_end,
  input  logic [WAYS-1:0]                moved_select [LANES],
  input  logic [WAYS-1:0][PAGE_BITS-1:0] pages [LANES],
  input  logic [LANES-1:0]               finish_valid,
  input  logic                           dropped,
  input  logic [1:0]                     dropped_lane,
  input  logic [WAY_BITS-1:0]            dropped_way,
  input  logic                           discard_return,
  input  logic [WAYS-1:0]                discard_select [LANES],

  input  logic        acknowledge_valid,
  input  logic [5:0]  acknowledge_sender,
  input  logic [15:0] acknowledge_sequence,

  output logic [31:0] crd_data,
  output logic        crd_valid,
  input  logic        crd_ready,

  output logic [LANES-1:0][5:0] pool
);

  // One entry per way serves the way's current run and then its next-pass run. The current run
  // keeps the entry until the credits it left unused are back in the pool.
  localparam int ENTRIES = LANES * WAYS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // SAME RUN NUMBER
  // A WAY_NEXT run whose sender and run number stand on a way of the running pass waits until
  // that run has ended, since the sender could not tell their grants apart. The current runs
  // change only at a pass start, which also empties WAY_NEXT, so the match is made once, on the
  // write. Only valid current runs are compared, which also keeps the match known after reset.
  logic [ENTRIES-1:0]               match_valid;
  logic [ENTRIES-1:0][WAY_BITS-1:0] match_way;
  logic                             match_found;
  logic [WAY_BITS-1:0]              match_first;

  always_comb begin
    logic [WAYS-1:0][12:0] lane_current;
    logic [WAYS-1:0]       lane_valid;
    logic [WAYS-1:0]       hit;

    lane_current = '0;
    lane_valid = '0;
    for (int n = 0; n < LANES; n++)
      if (|rewrite_entry[n]) begin
        lane_current = lane_current | current_run[n];
        lane_valid = lane_valid | current_valid[n];
      end
    for (int w = 0; w < WAYS; w++)
      hit[w] = lane_valid[w] & lane_current[w] == rewrite_run;

    match_found = |hit;
    match_first = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (hit[w])
        match_first = WAY_BITS'(w);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++)
      if (rewrite_entry[e / WAYS][e % WAYS]) begin
        match_valid[e] <= match_found;
        match_way[e] <= match_first;
      end
  end

  // WAY STATE
  logic [ENTRIES-1:0]                  kept;            // still held by the current run
  logic [ENTRIES-1:0]                  closed;          // end-of-run fragment passed, no more grants
  logic [ENTRIES-1:0]                  owner_current;
  logic [ENTRIES-1:0]                  live;
  logic [ENTRIES-1:0]                  open;
  logic [ENTRIES-1:0][CREDIT_BITS-1:0] unused;
  logic [ENTRIES-1:0][CREDIT_BITS-1:0] spent;          // passed fragments of the way still in the window
  logic [ENTRIES-1:0][CREDIT_BITS-1:0] owed;           // granted and not yet sent
  logic [ENTRIES-1:0][CREDIT_BITS:0]   charged;        // unused plus spent, kept as its own count
  logic [ENTRIES-1:0]                  reserve;
  logic [ENTRIES-1:0]                  lend;
  logic [ENTRIES-1:0]                  dead;
  logic [ENTRIES-1:0]                  rewritten;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [WAYS-1:0] current_live;

      for (int w = 0; w < WAYS; w++)
        current_live[w] = current_valid[n][w] & !current_ended[n][w];

      for (int w = 0; w < WAYS; w++) begin
        int   e;
        logic next_live;

        e = n * WAYS + w;
        next_live = next_valid[n][w] & !next_ended[n][w] & !(match_valid[e] & current_live[match_way[e]]);
        owner_current[e] = current_live[w] | kept[e];
        live[e] = owner_current[e] ? current_live[w] : next_live;
        open[e] = live[e] & !closed[e];
        reserve[e] = open[e] & charged[e] == '0;
        lend[e] = open[e] & (CREDIT_BITS + 2)'(charged[e]) + (CREDIT_BITS + 2)'(pages[n][w]) < (CREDIT_BITS + 2)'(PAGE_SHARE);
        rewritten[e] = rewrite_entry[n][w] & !owner_current[e];
        dead[e] = !live[e] & unused[e] != '0 & !rewritten[e];
      end
    end
  end

  // GRANTS AND RETURNS BY LANE
  logic [LANES-1:0]                  grant_valid;
  logic [LANES-1:0]                  take;             // a grant or a fault takes from the pool
  logic [LANES-1:0][WAY_BITS-1:0]    grant_pointer;
  logic [LANES-1:0][WAYS-1:0]        grant_choice;     // one-hot
  logic [LANES-1:0][WAYS-1:0]        return_choice;    // one-hot
  logic [LANES-1:0][CREDIT_BITS-1:0] returned;
  logic [LANES-1:0][CREDIT_BITS-1:0] rewrite_returned;
  logic [LANES-1:0][5:0]             returning;        // credits that reach the pool in the next cycle
  logic [ENTRIES-1:0]                fault;            // spend with no unused credit left
  logic [LANES-1:0]                  debt;             // a fault's credit still to take from the pool

  // Every live run without credits gets one first, and the rest are lent in turn to runs whose
  // credits and staged pages are below the share. The turn is found one-hot, with no encoder on
  // the path to the way counts.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [WAYS-1:0] requests;
      logic [WAYS-1:0] lane_dead;
      logic [WAYS-1:0] lane_return;

      requests = |reserve[n * WAYS +: WAYS] ? reserve[n * WAYS +: WAYS] : lend[n * WAYS +: WAYS];
      grant_choice[n] = WAYS'(round_robin_grant(128'(requests), int'(grant_pointer[n])));
      grant_valid[n] = |requests & pool[n] != 6'd0 & !debt[n];
      take[n] = (|requests | debt[n]) & pool[n] != 6'd0;

      lane_dead = dead[n * WAYS +: WAYS];
      returned[n] = '0;
      rewrite_returned[n] = '0;
      lane_return = WAYS'(round_robin_grant(128'(lane_dead), 0));
      return_choice[n] = lane_return;
      for (int w = 0; w < WAYS; w++) begin
        if (lane_return[w])
          returned[n] = unused[n * WAYS + w];
        if (rewritten[n * WAYS + w])
          rewrite_returned[n] = unused[n * WAYS + w];
      end

      for (int w = 0; w < WAYS; w++)
        fault[n * WAYS + w] = spend_valid & spend_select[n][w]
                              & (unused[n * WAYS + w] == '0 | lane_return[w] | rewritten[n * WAYS + w]);
    end
  end

  // Returned credits reach the pool one cycle late, which keeps the return choice off the pool
  // adder. The pool is then low for a cycle, never high. A fragment spent with no unused credit
  // breaks the sender protocol. It still holds a slot and gives a credit back when it leaves, so
  // its credit is taken from the pool as soon as the pool has one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      returning <= '0;
      debt <= '0;
      for (int n = 0; n < LANES; n++)
        pool[n] <= 6'(POOL_CREDITS);
    end else begin
      for (int n = 0; n < LANES; n++) begin
        logic [WAYS-1:0] lane_grant;

        lane_grant = grant_choice[n];
        if (grant_valid[n])
          for (int w = 0; w < WAYS; w++)
            if (lane_grant[w])
              grant_pointer[n] <= WAY_BITS'(w + 1);
        returning[n] <= 6'(finish_valid[n]) + 6'(dropped && dropped_lane == 2'(n))
                        + 6'(discard_return && |discard_select[n]) + 6'(returned[n]) + 6'(rewrite_returned[n]);
        pool[n] <= take[n] ? pool[n] + returning[n] - 6'd1 : pool[n] + returning[n];
        debt[n] <= |fault[n * WAYS +: WAYS] | (debt[n] & pool[n] == 6'd0);
      end
    end
  end

  // PORT CHOICE
  // The run and the sender of the next words are chosen a cycle ahead from registered state, so
  // the word multiplexers start at registers. A choice stays until it is sent, and its successor
  // is found by assuming that it goes now. A grant or acknowledgement that arrives in a cycle is
  // first chosen in the next.
  logic [ENTRIES-1:0]    stays;           // owed credits are not dropped in this cycle
  logic [ENTRIES-1:0]    owing_others;
  logic [ENTRIES-1:0]    several_others;
  logic [ENTRIES-1:0]    owing_requests;
  logic [ENTRY_BITS-1:0] owing_pointer;
  logic [ENTRY_BITS-1:0] owing_start;
  logic [ENTRY_BITS-1:0] owing_next;
  logic                  owing_keep;
  logic                  owing_valid;
  logic                  owing_ready;
  logic [ENTRY_BITS-1:0] owing_choice;
  logic [1:0]            owing_lane;
  logic [WAY_BITS-1:0]   owing_way;
  logic [12:0]           owing_run;
  logic [SENDERS-1:0]    acknowledge_pending;
  logic [SENDERS-1:0]    pending_next;
  logic [SENDERS-1:0]    fence;           // a run of the sender ended and the acknowledgement is not sent
  logic [SENDERS-1:0]    acknowledge_others;
  logic [15:0]           acknowledge_store [SENDERS];
  logic [5:0]            acknowledge_pointer;
  logic [5:0]            acknowledge_start;
  logic [5:0]            acknowledge_next;
  logic                  acknowledge_chosen;
  logic [5:0]            acknowledge_choice;
  logic                  prefer_acknowledge;
  logic                  load;
  logic                  send_acknowledge;
  logic                  send_grant;

  // Runs owed two or more credits go first, so that one word carries several while the port is
  // busy.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stays[e] = open[e] & !rewritten[e];
      owing_others[e] = owed[e] != '0 & stays[e] & !(owing_valid & owing_choice == ENTRY_BITS'(e));
      several_others[e] = owed[e] >= CREDIT_BITS'(2) & owing_others[e];
    end
    owing_requests = |several_others ? several_others : owing_others;
    owing_start = owing_valid ? owing_choice + ENTRY_BITS'(1) : owing_pointer;
    owing_next = ENTRY_BITS'(round_robin(128'(owing_requests), int'(owing_start)));
    owing_keep = owing_valid & !send_grant & stays[owing_choice];

    for (int s = 0; s < SENDERS; s++)
      acknowledge_others[s] = acknowledge_pending[s] & !(acknowledge_chosen & acknowledge_choice == 6'(s));
    acknowledge_start = acknowledge_chosen ? acknowledge_choice + 6'd1 : acknowledge_pointer;
    acknowledge_next = 6'(round_robin(128'(acknowledge_others), int'(acknowledge_start)));
  end

  assign owing_lane = 2'(int'(owing_choice) / WAYS);
  assign owing_way = WAY_BITS'(int'(owing_choice) % WAYS);
  assign owing_run = owner_current[owing_choice] ? current_run[owing_lane][owing_way] : next_run[owing_lane][owing_way];

  // A sender cannot tell a grant for its ended run from one for its next run of the same number
  // until the acknowledgement that covers the end-of-run fragment, so no grant of a sender leaves
  // while a run of that sender has ended and that acknowledgement waits. Grants and
  // acknowledgements take turns when both can go.
  assign owing_ready = owing_valid & !fence[owing_run[12:7]];
  assign load = !crd_valid | crd_ready;
  assign send_acknowledge = load & acknowledge_chosen & (!owing_ready | prefer_acknowledge);
  assign send_grant = load & owing_ready & !send_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      prefer_acknowledge <= 1'b0;
      owing_pointer <= '0;
      owing_valid <= 1'b0;
      acknowledge_pointer <= '0;
      acknowledge_chosen <= 1'b0;
    end else begin
      if (load)
        crd_valid <= send_acknowledge | send_grant;
      if (send_grant) begin
        prefer_acknowledge <= 1'b1;
        owing_pointer <= owing_choice + ENTRY_BITS'(1);
      end
      if (send_acknowledge) begin
        prefer_acknowledge <= 1'b0;
        acknowledge_pointer <= acknowledge_choice + 6'd1;
      end
      if (!owing_keep)
        owing_valid <= |owing_requests;
      if (!(acknowledge_chosen && !send_acknowledge))
        acknowledge_chosen <= |acknowledge_others;
    end
  end

  always_ff @(posedge clk) begin
    if (!owing_keep)
      owing_choice <= owing_next;
    if (!(acknowledge_chosen && !send_acknowledge))
      acknowledge_choice <= acknowledge_next;
  end

  always_ff @(posedge clk) begin
    if (send_acknowledge)
      crd_data <= {2'b10, acknowledge_choice, 8'd0, acknowledge_store[acknowledge_choice]};
    else if (send_grant)
      crd_data <= {2'b01, owing_run[12:7], owing_lane, owing_run[6:0], 11'd0, 4'(owed[owing_choice])};
  end

  // WAY COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
      closed <= '0;
      unused <= '0;
      spent <= '0;
      owed <= '0;
      charged <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        int                     n;
        logic [WAY_BITS-1:0]    w;
        logic                   granted;
        logic                   spend_here;
        logic                   spend_counted;
        logic                   returned_here;
        logic                   sent;
        logic                   moved_here;
        logic [1:0]             leaving;         // dropped or discarded
        logic [CREDIT_BITS-1:0] unused_left;
        logic [CREDIT_BITS-1:0] owed_left;
        logic [CREDIT_BITS-1:0] spent_left;
        logic [CREDIT_BITS:0]   charged_left;
        logic [WAYS-1:0]        lane_grant;
        logic [WAYS-1:0]        lane_return;

        n = e / WAYS;
        w = WAY_BITS'(e % WAYS);
        lane_grant = grant_choice[n];
        lane_return = return_choice[n];
        granted = grant_valid[n] & lane_grant[w];
        spend_here = spend_valid & spend_select[n][w];
        spend_counted = spend_here & !fault[e];
        returned_here = lane_return[w];
        sent = send_grant & owing_choice == ENTRY_BITS'(e);
        moved_here = moved_select[n][w];
        leaving = 2'(dropped && dropped_lane == 2'(n) && dropped_way == w)
                  + 2'(discard_return && discard_select[n][w]);

        kept[e] <= owner_current[e] & (live[e] | (unused[e] != '0 & !returned_here));
        closed[e] <= live[e] & (closed[e] | (spend_here & spend_end));

        // A faulty spend leaves unused at zero and adds to the charged count instead.
        unused_left = (rewritten[e] | returned_here ? '0 : unused[e]) - CREDIT_BITS'(spend_counted);
        owed_left = !open[e] || rewritten[e] || sent ? '0 : owed[e];
        spent_left = spent[e] + CREDIT_BITS'(spend_here) - CREDIT_BITS'(leaving);
        charged_left = (rewritten[e] | returned_here ? (CREDIT_BITS + 1)'(spent[e]) : charged[e])
                       + (CREDIT_BITS + 1)'(fault[e]) - (CREDIT_BITS + 1)'(leaving);

        // The grant and the move to the lane come last, so they select between sums.
        unused[e] <= granted ? unused_left + CREDIT_BITS'(1) : unused_left;
        owed[e] <= granted ? owed_left + CREDIT_BITS'(1) : owed_left;
        spent[e] <= moved_here ? spent_left - CREDIT_BITS'(1) : spent_left;
        case ({granted, moved_here})
          2'b10:   charged[e] <= charged_left + (CREDIT_BITS + 1)'(1);
          2'b01:   charged[e] <= charged_left - (CREDIT_BITS + 1)'(1);
          default: charged[e] <= charged_left;
        endcase
      end
    end
  end

  // ACKNOWLEDGEMENTS
  // A run's end-of-run fragment is acknowledged no later than the cycle in which the run ends, so
  // the fence of its sender is set only while an acknowledgement waits, and the next one loaded
  // covers that fragment.
  logic [5:0] ended_sender;

  always_comb begin
    ended_sender = '0;
    for (int n = 0; n < LANES; n++)
      for (int w = 0; w < WAYS; w++) begin
        logic [12:0] run;

        run = ended_tag == lane_tag[n] ? current_run[n][w] : next_run[n][w];
        if (ended_select[n][w])
          ended_sender = ended_sender | run[12:7];
      end

    for (int s = 0; s < SENDERS; s++)
      pending_next[s] = (acknowledge_valid & acknowledge_sender == 6'(s))
                        | (acknowledge_pending[s] & !(send_acknowledge & acknowledge_choice == 6'(s)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_pending <= '0;
      fence <= '0;
    end else begin
      acknowledge_pending <= pending_next;
      for (int s = 0; s < SENDERS; s++)
        fence[s] <= (fence[s] & !(send_acknowledge & acknowledge_choice == 6'(s)))
                    | (ended_valid & ended_sender == 6'(s) & pending_next[s]);
    end
  end

  for (genvar s = 0; s < SENDERS; s++) begin : g_acknowledge
    logic        store_clk;
    logic [15:0] stored;

    srm_clock_gate u_gate (
      .clk     (clk),
      .enable  (acknowledge_valid & acknowledge_sender == 6'(s)),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= acknowledge_sequence;
    end

    assign acknowledge_store[s] = stored;
  end

endmodule
