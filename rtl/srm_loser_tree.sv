// Loser tree that picks the next record of the lane in every cycle.
module srm_loser_tree #(
  parameter int WAYS = 6,
  localparam int LEVELS = $clog2(WAYS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,         // load placeholders for a new pass
  input  logic [WAYS-1:0]        start_out,     // ways without a run in the new pass
  input  logic                   active,        // pass running
  input  logic                   abort,
  input  logic                   run,           // egress can take a record
  input  logic [WAYS-1:0]        cand_valid,
  input  logic [WAYS-1:0]        cand_out,
  input  logic [WAYS-1:0][63:0]  cand_key,
  output logic [WAYS-1:0]        pop_select,    // way whose taken record is popped this cycle
  output logic                   pop_pending,
  output logic                   end_pending,
  output logic                   pass_end,
  output logic                   stalled
);

  localparam int LEAVES = 1 << LEVELS;

  // NODES
  logic [LEVELS-1:0] node_way  [1:LEAVES-1];
  logic              node_pend [1:LEAVES-1];
  logic              node_out  [1:LEAVES-1];
  logic [63:0]       node_key  [1:LEAVES-1];

  // WINNER STAGE
  logic [LEVELS-1:0] winner;          // path and tie selects
  logic [WAYS-1:0]   winner_onehot;   // candidate select
  logic [WAYS-1:0]   pop_onehot;      // copy for the head buffers
  logic              pop_q;
  logic              end_q;

  // REPLAY ENTRIES
  logic [LEVELS-1:0][LEVELS-1:0] path;
  logic [LEVELS:0][LEVELS-1:0]   entry_way;
  logic [LEVELS:0][WAYS-1:0]     entry_onehot;
  logic [LEVELS:0]               entry_pend;
  logic [LEVELS:0]               entry_out;
  logic [LEVELS:0][63:0]         entry_key;
  logic [LEVELS:0]               above [LEVELS+1];   // entry j goes before the lower entry k
  logic [LEVELS:0]               wins [LEVELS+1];    // entry j goes before entry k

  // NEW LOSERS AND WINNER
  logic [LEVELS-1:0][LEVELS-1:0] loser_way;
  logic [LEVELS-1:0]             loser_pend;
  logic [LEVELS-1:0]             loser_out;
  logic [LEVELS-1:0][63:0]       loser_key;
  logic [LEVELS-1:0]             win_way;
  logic [WAYS-1:0]               win_onehot;
  logic                          win_pend;
  logic                          win_out;

  logic cand_ok;
  logic step;

  // PASS START
  logic [WAYS-1:0]   start_pending;
  logic [WAYS-1:0]   start_first;
  logic [LEVELS-1:0] start_way;
  logic [WAYS-1:0]   start_onehot;

  // Ways with a run start as pending placeholders and are replayed one by
  // one, lowest first. Ways without a run start out, so a pass with no run
  // ends on its first step.
  assign start_pending = ~start_out;
  assign start_first = start_pending & ~(start_pending - 1'b1);
  assign start_onehot = (start_pending == '0) ? WAYS'(1) : start_first;

  always_comb begin
    start_way = '0;
    for (int way = 0; way < WAYS; way++)
      start_way = start_way | ({LEVELS{start_first[way]}} & LEVELS'(way));
  end

  // A pending placeholder goes before every real entry and an out entry after
  // every one. Keys of out entries are not compared, so an out way never reads
  // its stale head. Ties go to the entry on the lower side of the node.
  function automatic logic beats(
    input logic        a_pend,
    input logic        a_out,
    input logic [63:0] a_key,
    input logic        b_pend,
    input logic        b_out,
    input logic [63:0] b_key,
    input logic        a_on_tie
  );
    if (a_pend != b_pend)
      beats = a_pend;
    else if (a_out != b_out)
      beats = b_out;
    else if (a_pend || a_out)
      beats = a_on_tie;
    else
      beats = (a_key < b_key) || ((a_key == b_key) && a_on_tie);
  endfunction

  // CANDIDATE AND PATH LOSERS
  always_comb begin
    entry_way[0] = winner;
    entry_onehot[0] = winner_onehot;
    entry_pend[0] = 1'b0;
    entry_out[0] = |(cand_out & winner_onehot);
    entry_key[0] = '0;
    for (int way = 0; way < WAYS; way++)
      entry_key[0] = entry_key[0] | ({64{winner_onehot[way]}} & cand_key[way]);
    for (int level = 0; level < LEVELS; level++) begin
      path[level] = LEVELS'({1'b1, winner} >> (level + 1));
      entry_way[level + 1] = node_way[path[level]];
      entry_onehot[level + 1] = WAYS'(1) << node_way[path[level]];
      entry_pend[level + 1] = node_pend[path[level]];
      entry_out[level + 1] = node_out[path[level]];
      entry_key[level + 1] = node_key[path[level]];
    end
  end

  // PAIRWISE COMPARES
  // Entry j above entry k sits on the other side of the node at level j - 1,
  // which is the lower side when the winner's bit j - 1 is set.
  for (genvar j = 0; j <= LEVELS; j++) begin : g_row
    for (genvar k = 0; k <= LEVELS; k++) begin : g_col
      if (k < j) begin : g_lower
        assign above[j][k] = beats(entry_pend[j], entry_out[j], entry_key[j],
                                   entry_pend[k], entry_out[k], entry_key[k], winner[j - 1]);
      end else begin : g_none
        assign above[j][k] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j <= LEVELS; j++)
      for (int k = 0; k <= LEVELS; k++)
        wins[j][k] = (k <= j) ? above[j][k] : !above[k][j];
  end

  // LOSER WRITE-BACK VALUES
  always_comb begin
    logic lead;
    logic rise;
    logic [LEVELS-1:0] up_way;
    logic up_pend;
    logic up_out;
    logic [63:0] up_key;
    for (int level = 0; level < LEVELS; level++) begin
      rise = 1'b0;
      up_way = '0;
      up_pend = 1'b0;
      up_out = 1'b0;
      up_key = '0;
      for (int j = 0; j <= LEVELS; j++) begin
        lead = j <= level;
        for (int k = 0; k <= LEVELS; k++)
          if (k <= level)
            lead = lead & wins[j][k];
        rise = rise | (lead & wins[level + 1][j]);
        up_way = up_way | ({LEVELS{lead}} & entry_way[j]);
        up_pend = up_pend | (lead & entry_pend[j]);
        up_out = up_out | (lead & entry_out[j]);
        up_key = up_key | ({64{lead}} & entry_key[j]);
      end
      loser_way[level] = rise ? up_way : entry_way[level + 1];
      loser_pend[level] = rise ? up_pend : entry_pend[level + 1];
      loser_out[level] = rise ? up_out : entry_out[level + 1];
      loser_key[level] = rise ? up_key : entry_key[level + 1];
    end
  end

  // MINIMUM OF ALL ENTRIES
  always_comb begin
    logic lead;
    win_way = '0;
    win_onehot = '0;
    win_pend = 1'b0;
    win_out = 1'b0;
    for (int j = 0; j <= LEVELS; j++) begin
      lead = 1'b1;
      for (int k = 0; k <= LEVELS; k++)
        lead = lead & wins[j][k];
      win_way = win_way | ({LEVELS{lead}} & entry_way[j]);
      win_onehot = win_onehot | ({WAYS{lead}} & entry_onehot[j]);
      win_pend = win_pend | (lead & entry_pend[j]);
      win_out = win_out | (lead & entry_out[j]);
    end
  end

  // LOOP CONTROL
  assign cand_ok = |(cand_valid & winner_onehot);
  assign step = active && !abort && run && cand_ok;
  assign pass_end = step && win_out;
  assign stalled = active && !cand_ok;

  // NODE REGISTERS
  // A node whose right half holds only padding ways always keeps the first
  // of them, so it is a constant.
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    localparam int LEVEL = LEVELS - $clog2(node + 1);
    localparam int FIRST = (node << (LEVEL + 1)) - LEAVES;
    localparam int RIGHT = FIRST + (1 << LEVEL);
    if (RIGHT < WAYS) begin : g_live
      localparam int TOP = (RIGHT + (1 << LEVEL) < WAYS) ? RIGHT + (1 << LEVEL) - 1 : WAYS - 1;
      logic              left_pending;
      logic              right_pending;
      logic [LEVELS-1:0] right_winner;
      logic [LEVELS-1:0] init_way;
      logic [LEVELS-1:0] way_q;
      logic              pend_q;
      logic              out_q;
      logic [63:0]       key_q;

      // placeholder loser of the start position
      assign left_pending = |start_pending[RIGHT-1:FIRST];
      assign right_pending = |start_pending[TOP:RIGHT];

      always_comb begin
        right_winner = LEVELS'(RIGHT);
        for (int way = TOP; way >= RIGHT; way--)
          if (start_pending[way])
            right_winner = LEVELS'(way);
      end

      assign init_way = left_pending ? right_winner : (right_pending ? LEVELS'(FIRST) : LEVELS'(RIGHT));

      always_ff @(posedge clk) begin
        if (start) begin
          way_q <= init_way;
          pend_q <= left_pending && right_pending;
          out_q <= !(left_pending && right_pending);
        end else if (step && path[LEVEL] == LEVELS'(node)) begin
          way_q <= loser_way[LEVEL];
          pend_q <= loser_pend[LEVEL];
          out_q <= loser_out[LEVEL];
          key_q <= loser_key[LEVEL];
        end
      end
      assign node_way[node] = way_q;
      assign node_pend[node] = pend_q;
      assign node_out[node] = out_q;
      assign node_key[node] = key_q;
    end else begin : g_pad
      assign node_way[node] = LEVELS'(RIGHT);
      assign node_pend[node] = 1'b0;
      assign node_out[node] = 1'b1;
      assign node_key[node] = '0;
    end
  end

  // WINNER REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      winner <= start_way;
      winner_onehot <= start_onehot;
      pop_onehot <= start_onehot;
    end else if (step) begin
      winner <= win_way;
      winner_onehot <= win_onehot;
      pop_onehot <= win_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      if (run)
        pop_q <= step && !win_pend && !win_out;
      if (pass_end || abort)
        end_q <= 1'b1;
      else if (run)
        end_q <= 1'b0;
    end
  end

  assign pop_select = pop_onehot & {WAYS{pop_q}};
  assign pop_pending = pop_q;
  assign end_pending = end_q;

endmodule
