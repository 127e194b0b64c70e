// Sequence tracker with the header decision, the count check and in-order release.
module srm_seq_tracker
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic       head_valid,
  input  logic [5:0] read_sender,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [36:6] beat_user,
  input  logic [5:0]  beat_sender,

  input  logic       candidate_valid,
  input  logic [6:0] candidate_slot,

  input  logic [WAYS-1:0]       current_valid [LANES],
  input  logic [WAYS-1:0]       current_ended [LANES],
  input  logic [WAYS-1:0][12:0] current_run [LANES],     // {sender, run}
  input  logic [WAYS-1:0]       next_valid [LANES],
  input  logic [WAYS-1:0][12:0] next_run [LANES],
  input  logic [LANES-1:0]      lane_tag,
  input  logic                  abort_valid,
  input  logic [1:0]            abort_lane,

  // fragment of the beat in the ingress register
  output logic [6:0]          fragment_slot,
  output logic [1:0]          fragment_lane,
  output logic [WAY_BITS-1:0] fragment_way,
  output logic [6:0]          fragment_run,
  output logic [4:0]          fragment_count,
  output logic                fragment_end,
  output logic                fragment_tag,
  output logic                fragment_null,
  output logic                fragment_discard,

  output logic write_valid,
  output logic write_row,
  output logic allocate,
  output logic passed,
  output logic failed,

  output logic            release_valid,
  output logic [2:0]      release_held,    // held fragments that follow it
  output logic [5:0][6:0] release_slots,   // slots held at offsets 1 to 6

  output logic        spend_valid,
  output logic        acknowledge_valid,
  output logic [15:0] acknowledge_sequence,

  output logic [5:0] events           // one cycle late
);

  // HEADER FIELDS
  logic [15:0] header_sequence;
  logic [1:0]  header_lane;
  logic [6:0]  header_run;
  logic [4:0]  header_count;
  logic        header_end;
  logic [1:0]  header_last_index;

  assign header_sequence = beat_user[21:6];
  assign header_lane = beat_user[23:22];
  assign header_run = beat_user[30:24];
  assign header_count = beat_user[35:31];
  assign header_end = beat_user[36];
  assign header_last_index = 2'((header_count - 5'd1) >> 2);

  // SENDER STATE
  logic [63:0]        state_read;
  logic [63:0]        state;
  logic [63:0]        state_next;
  logic [SENDERS-1:0] known;
  logic               written_valid;
  logic [5:0]         written_sender;
  logic [63:0]        written_state;
  logic [15:0]        expected;
  logic [6:1]         held_valid;
  logic [6:1][6:0]    held_slot;

  srm_rf_64x64 u_state (
    .clk   (clk),
    .ren   (head_valid),
    .raddr (read_sender),
    .rdata (state_read),
    .wen   (passed),
    .waddr (beat_sender),
    .wdata (state_next)
  );

  // A write lands on the edge that reads the next header, and the register file returns the old
  // word, so the written entry is taken instead.
  always_comb begin
    if (written_valid && written_sender == beat_sender)
      state = written_state;
    else if (known[beat_sender])
      state = state_read;
    else
      state = '0;
  end

  assign expected = state[15:0];

  for (genvar k = 1; k <= 6; k++) begin : g_held
    assign held_valid[k] = state[8 * k + 15];
    assign held_slot[k] = state[8 * k + 8 +: 7];
  end

  // HEADER DECISION
  logic [15:0] distance;
  logic [2:0]  offset;
  logic        near;
  logic        held_at_offset;
  logic        duplicate;
  logic        beyond;
  logic        bad_count;
  logic        accept;

  assign distance = header_sequence - expected;
  assign offset = distance[2:0];
  assign near = distance[15:3] == 13'd0;

  always_comb begin
    held_at_offset = 1'b0;
    for (int k = 1; k <= 6; k++)
      if (offset == 3'(k))
        held_at_offset = held_valid[k];
  end

  assign duplicate = distance[15] | (near & held_at_offset);
  assign beyond = !distance[15] & !(near & offset != 3'd7);
  assign bad_count = header_count == 5'd0 || header_count > 5'd16;
  assign accept = !duplicate & !beyond & !bad_count & candidate_valid;

  // WAY MATCH
  logic [WAYS-1:0]     current_hit;
  logic [WAYS-1:0]     next_hit;
  logic                on_current;
  logic [WAY_BITS-1:0] header_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      current_hit[w] = current_valid[header_lane][w] & !current_ended[header_lane][w]
                       & current_run[header_lane][w] == {beat_sender, header_run};
      next_hit[w] = next_valid[header_lane][w] & next_run[header_lane][w] == {beat_sender, header_run};
    end
  end

  assign on_current = |current_hit;

  // Ties go to the lower way.
  always_comb begin
    header_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (on_current ? current_hit[w] : next_hit[w])
        header_way = WAY_BITS'(w);
  end

  // FRAGMENT IN PROGRESS
  logic                active;
  logic [1:0]          index;
  logic [1:0]          last_index;
  logic [2:0]          fragment_offset;
  logic                fragment_active;
  logic [1:0]          stored_index;
  logic [1:0]          stored_last_index;
  logic [6:0]          stored_slot;
  logic [2:0]          stored_offset;
  logic [1:0]          stored_lane;
  logic [WAY_BITS-1:0] stored_way;
  logic [6:0]          stored_run;
  logic [4:0]          stored_count;
  logic                stored_end;
  logic                stored_tag;
  logic                stored_null;
  logic                stored_discard;
  logic                header_hit;
  logic                stored_hit;
  logic                at_last;

  assign fragment_slot = beat_first ? candidate_slot : stored_slot;
  assign fragment_lane = beat_first ? header_lane : stored_lane;
  assign fragment_way = beat_first ? header_way : stored_way;
  assign fragment_run = beat_first ? header_run : stored_run;
  assign fragment_count = beat_first ? header_count : stored_count;
  assign fragment_end = beat_first ? header_end : stored_end;
  assign fragment_tag = beat_first ? lane_tag[header_lane] ^ !on_current : stored_tag;
  assign fragment_null = beat_first ? !(on_current | |next_hit) : stored_null;
  assign fragment_offset = beat_first ? offset : stored_offset;
  assign index = beat_first ? 2'd0 : stored_index;
  assign last_index = beat_first ? header_last_index : stored_last_index;

  // An abort of the lane's running pass also reaches a fragment that is still arriving.
  assign header_hit = abort_valid & abort_lane == header_lane & on_current;
  assign stored_hit = abort_valid & abort_lane == stored_lane & lane_tag[stored_lane] == stored_tag;
  assign fragment_discard = beat_first ? header_hit : stored_discard | stored_hit;

  // COUNT CHECK
  assign active = beat_valid & (beat_first ? accept : fragment_active);
  assign at_last = index == last_index;
  assign passed = active & beat_last & at_last;
  assign failed = active & !beat_first & (beat_last ^ at_last);
  assign allocate = beat_valid & beat_first & accept & !(beat_last ^ at_last);
  assign write_valid = beat_valid & (beat_first ? candidate_valid : fragment_active & !stored_null);
  assign write_row = index[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_active <= 1'b0;
    end else if (beat_valid) begin
      fragment_active <= active & !beat_last & !at_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      stored_index <= index + 2'd1;
    if (beat_valid && beat_first) begin
      stored_last_index <= header_last_index;
      stored_slot <= candidate_slot;
      stored_offset <= offset;
      stored_lane <= header_lane;
      stored_way <= header_way;
      stored_run <= header_run;
      stored_count <= header_count;
      stored_end <= header_end;
      stored_tag <= fragment_tag;
      stored_null <= fragment_null;
    end
    if (beat_valid && beat_first)
      stored_discard <= header_hit;
    else
      stored_discard <= stored_discard | stored_hit;
  end

  // RELEASE AND NEW ENTRY
  logic [2:0]      run_length;
  logic [6:1][7:0] held_next;

  always_comb begin
    run_length = 3'd0;
    for (int k = 1; k <= 6; k++)
      if (held_valid[k] && run_length == 3'(k - 1))
        run_length = 3'(k);
  end

  assign release_valid = passed & fragment_offset == 3'd0;
  assign release_held = run_length;
  assign release_slots = held_slot;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      if (fragment_offset != 3'd0)
        held_next[k] = fragment_offset == 3'(k) ? {1'b1, fragment_slot} : {held_valid[k], held_slot[k]};
      else
        held_next[k] = '0;
    end
    if (fragment_offset == 3'd0)
      for (int k = 1; k <= 6; k++)
        for (int source = 2; source <= 6; source++)
          if (source == k + 1 + int'(run_length))
            held_next[k] = {held_valid[source], held_slot[source]};
  end

  assign state_next[15:0] = fragment_offset == 3'd0 ? expected + 16'(run_length) + 16'd1 : expected;
  assign state_next[63:16] = held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known <= '0;
      written_valid <= 1'b0;
    end else begin
      if (passed)
        known[beat_sender] <= 1'b1;
      written_valid <= passed;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      written_sender <= beat_sender;
      written_state <= state_next;
    end
  end

  // CREDIT AND ACKNOWLEDGEMENT
  assign spend_valid = passed & !fragment_null & !fragment_discard;
  assign acknowledge_valid = release_valid;
  assign acknowledge_sequence = expected + 16'(run_length);

  // COUNTER EVENTS
  logic header;

  assign header = beat_valid & beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= passed & !fragment_null;
      events[1] <= passed & fragment_null;
      events[2] <= header & duplicate;
      events[3] <= header & !duplicate & beyond;
      events[4] <= (header & !duplicate & !beyond & bad_count) | (active & (beat_last ^ at_last));
      events[5] <= header & !duplicate & !beyond & !bad_count & !candidate_valid;
    end
  end

endmodule
