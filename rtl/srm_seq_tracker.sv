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
  input  logic [1:0]            abort_tag_hit [LANES],   // abort_valid by lane and the lane's tag

  // window write of the beat in the ingress register
  output logic       write_valid,
  output logic [6:0] write_slot,
  output logic       write_row,

  // fragment in the action stage, one cycle behind its beat
  output logic [6:0]          fragment_slot,
  output logic [1:0]          fragment_lane,
  output logic [WAY_BITS-1:0] fragment_way,
  output logic [6:0]          fragment_run,
  output logic [4:0]          fragment_count,
  output logic                fragment_end,
  output logic                fragment_tag,
  output logic                fragment_null,
  output logic                fragment_discard,
  output logic [WAYS-1:0]     fragment_select [LANES],   // one-hot fragment_lane and fragment_way

  output logic allocate,
  output logic passed,
  output logic failed,

  output logic            release_valid,
  output logic [2:0]      release_held,    // held slots that follow it
  output logic [5:0][6:0] release_slots,   // those slots in sequence order

  output logic        spend_valid,
  output logic        acknowledge_valid,
  output logic [5:0]  acknowledge_sender,
  output logic [15:0] acknowledge_sequence,

  output logic [5:0] events
);

  // HEADER FIELDS
  logic [15:0] header_sequence;
  logic [1:0]  header_lane;
  logic [6:0]  header_run;
  logic [4:0]  header_count;
  logic        header_end;
  logic [1:0]  header_last_index;
  logic [12:0] sequence_high_less_one;

  assign header_sequence = beat_user[21:6];
  assign header_lane = beat_user[23:22];
  assign header_run = beat_user[30:24];
  assign header_count = beat_user[35:31];
  assign header_end = beat_user[36];
  assign header_last_index = 2'((header_count - 5'd1) >> 2);

  // Decrement written as a prefix OR, so that it stays short however it is mapped.
  always_comb begin
    logic [12:0] any_below;

    any_below = header_sequence[15:3];
    for (int span = 1; span < 13; span *= 2)
      for (int i = 12; i >= span; i--)
        any_below[i] = any_below[i] | any_below[i - span];
    sequence_high_less_one[0] = !header_sequence[3];
    for (int i = 1; i < 13; i++)
      sequence_high_less_one[i] = header_sequence[3 + i] ^ !any_below[i - 1];
  end

  // SENDER STATE
  logic [63:0]        state_read;
  logic [SENDERS-1:0] known;
  logic               file_write;
  logic [5:0]         file_sender;
  logic [63:0]        pending_state;    // new entry of the latest header
  logic               written_valid;
  logic [63:0]        written_state;

  srm_rf_64x64 u_state (
    .clk   (clk),
    .ren   (head_valid),
    .raddr (read_sender),
    .rdata (state_read),
    .wen   (file_write),
    .waddr (file_sender),
    .wdata (pending_state)
  );

  // STATE SELECT
  // The selects are compared one cycle ahead on the sender at the skid head, so the header
  // decision starts from registers. The entry that the action stage writes comes first, then
  // the one written in the previous cycle, whose write met the register file read, then the
  // register file.
  logic        match_action;
  logic        match_written;
  logic        match_known;
  logic        select_pending;
  logic        select_written;
  logic        select_file;
  logic        select_zero;
  logic [63:0] state;

  always_ff @(posedge clk) begin
    match_action <= read_sender == beat_sender;
    match_written <= read_sender == file_sender;
    match_known <= known[read_sender];
  end

  assign select_pending = match_action & file_write;
  assign select_written = match_written & written_valid & !select_pending;
  assign select_file = match_known & !select_pending & !select_written;
  assign select_zero = !match_known & !select_pending & !select_written;

  always_comb begin
    for (int i = 0; i < 64; i++)
      state[i] = (select_pending & pending_state[i]) | (select_written & written_state[i])
                 | (select_file & state_read[i]);
  end

  logic [15:0]     expected;
  logic [6:1]      held_valid;
  logic [6:1][6:0] held_slot;

  assign expected = state[15:0];

  // A held null fragment has no slot. Its field keeps bit 7 clear and bit 0 set, and an empty
  // field is all zero.
  for (genvar k = 1; k <= 6; k++) begin : g_held
    assign held_valid[k] = state[8 * k + 15];
    assign held_slot[k] = state[8 * k + 8 +: 7];
  end

  // WINDOW CHECK
  // Each source entry is judged on its own and the verdicts are selected, which keeps the state
  // multiplexer off the path from the register file to the accept. Only the low three bits of
  // the distance are subtracted. The high part is an equality test against the sequence or the
  // sequence less one, and the sign for the counters comes from a comparator tree.
  function automatic logic [2:0] judge(input logic [63:0] entry, input logic [15:0] sequence_value,
                                       input logic [12:0] high_less_one);
    logic [2:0]  distance;
    logic        near;
    logic        held;
    logic        sign;
    logic [14:0] less;
    logic [14:0] equal;

    distance = sequence_value[2:0] - entry[2:0];
    near = sequence_value[2:0] < entry[2:0] ? high_less_one == entry[15:3] : sequence_value[15:3] == entry[15:3];
    held = 1'b0;
    for (int k = 1; k <= 6; k++)
      if (distance == 3'(k))
        held = entry[8 * k + 15] | entry[8 * k + 8];

    for (int i = 0; i < 15; i++) begin
      less[i] = !sequence_value[i] & entry[i];
      equal[i] = sequence_value[i] == entry[i];
    end
    for (int span = 1; span < 15; span *= 2)
      for (int i = 14; i >= span; i--) begin
        less[i] = less[i] | (equal[i] & less[i - span]);
        equal[i] = equal[i] & equal[i - span];
      end
    sign = sequence_value[15] ^ entry[15] ^ less[14];

    // fits, duplicate, beyond
    judge = {near & distance != 3'd7 & !held, sign | (near & held), !sign & !(near & distance != 3'd7)};
  endfunction

  logic [2:0] verdict_pending;
  logic [2:0] verdict_written;
  logic [2:0] verdict_file;
  logic [2:0] verdict_zero;
  logic [2:0] verdict;
  logic [2:0] offset;
  logic       fits;
  logic       duplicate;
  logic       beyond;
  logic       bad_count;
  logic       accept;

  assign verdict_pending = judge(pending_state, header_sequence, sequence_high_less_one);
  assign verdict_written = judge(written_state, header_sequence, sequence_high_less_one);
  assign verdict_file = judge(state_read, header_sequence, sequence_high_less_one);
  assign verdict_zero = judge('0, header_sequence, sequence_high_less_one);
  assign verdict = ({3{select_pending}} & verdict_pending) | ({3{select_written}} & verdict_written)
                   | ({3{select_file}} & verdict_file) | ({3{select_zero}} & verdict_zero);

  assign offset = header_sequence[2:0] - expected[2:0];
  assign {fits, duplicate, beyond} = verdict;
  assign bad_count = header_count == 5'd0 || header_count > 5'd16;

  // WAY MATCH
  logic [WAYS-1:0]     current_hit;
  logic [WAYS-1:0]     next_hit;
  logic                on_current;
  logic [WAY_BITS-1:0] header_way;
  logic [WAYS-1:0]     header_select [LANES];
  logic                header_tag;
  logic                header_null;
  logic                header_hit;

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

  // The same choice one-hot by lane and way, way 0 without a match, for the steer's queue writes
  always_comb begin
    logic [WAYS-1:0] hit;
    logic [WAYS-1:0] way_select;
    logic            below;

    hit = on_current ? current_hit : next_hit;
    below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_select[w] = hit[w] & !below;
      below = below | hit[w];
    end
    way_select[0] = way_select[0] | !below;
    for (int n = 0; n < LANES; n++)
      header_select[n] = header_lane == 2'(n) ? way_select : '0;
  end

  assign header_tag = lane_tag[header_lane] ^ !on_current;
  assign header_null = !(on_current | |next_hit);

  // An abort of the lane's running pass also reaches a fragment that is still arriving.
  assign header_hit = abort_valid & abort_lane == header_lane & on_current;

  // A null fragment needs no slot, so only fragments of runs on a way can find the window full.
  assign accept = fits & !bad_count & (candidate_valid | header_null);

  // FRAGMENT IN PROGRESS
  // Set at each header and read by later beats and by the action stage.
  logic                fragment_active;
  logic [1:0]          stored_index;
  logic [1:0]          stored_last_index;
  logic [6:0]          stored_slot;
  logic [2:0]          stored_offset;
  logic [1:0]          stored_lane;
  logic [WAY_BITS-1:0] stored_way;
  logic [WAYS-1:0]     stored_select [LANES];
  logic [1:0]          stored_tag_select [LANES];   // one-hot by lane and tag
  logic [6:0]          stored_run;
  logic [4:0]          stored_count;
  logic                stored_end;
  logic                stored_tag;
  logic                stored_null;
  logic                stored_discard;
  logic [5:0]          stored_sender;
  logic [2:0]          stored_held;
  logic [5:0][6:0]     stored_release_slots;
  logic [15:0]         stored_acknowledge;
  logic                stored_hit;

  // COUNT CHECK
  logic       active;
  logic [1:0] index;
  logic [1:0] last_index;
  logic [2:0] beat_offset;
  logic       at_last;
  logic       beat_passed;
  logic       beat_failed;
  logic       beat_allocate;
  logic       beat_null;

  assign index = beat_first ? 2'd0 : stored_index;
  assign last_index = beat_first ? header_last_index : stored_last_index;
  assign beat_offset = beat_first ? offset : stored_offset;
  assign beat_null = beat_first ? header_null : stored_null;
  assign active = beat_valid & (beat_first ? accept : fragment_active);
  assign at_last = index == last_index;
  assign beat_passed = active & beat_last & at_last;
  assign beat_failed = active & !beat_first & (beat_last ^ at_last);
  assign beat_allocate = beat_valid & beat_first & accept & !header_null & !(beat_last ^ at_last);

  // Beat 0 goes to the candidate slot whether or not the header is accepted.
  assign write_valid = beat_valid & (beat_first ? candidate_valid : fragment_active & !stored_null);
  assign write_slot = beat_first ? candidate_slot : stored_slot;
  assign write_row = index[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_active <= 1'b0;
    end else if (beat_valid) begin
      fragment_active <= active & !beat_last & !at_last;
    end
  end

  // NEW ENTRY
  // The run of held fragments behind E and E moved past it are worked out on each source entry,
  // like the verdicts, and selected by the same selects, which keeps the state multiplexer off
  // the paths to the acknowledged sequence and the new E.
  logic [2:0]      run_length;
  logic [6:1][7:0] held_next;
  logic [63:0]     state_next;
  logic [15:0]     released_through;
  logic [15:0]     expected_next;

  // {run length, E + run length, E + run length + 1}, with the carry into the high bits taken
  // from an incrementer written as a prefix AND
  function automatic logic [34:0] release_sums(input logic [63:0] entry);
    logic        run;
    logic [2:0]  length;
    logic [12:0] all_ones;
    logic [12:0] high_plus_one;
    logic [3:0]  low_through;
    logic [3:0]  low_next;

    run = 1'b1;
    length = 3'd0;
    for (int k = 1; k <= 6; k++) begin
      run = run & (entry[8 * k + 15] | entry[8 * k + 8]);
      if (run)
        length = 3'(k);
    end

    all_ones = entry[15:3];
    for (int span = 1; span < 13; span *= 2)
      for (int i = 12; i >= span; i--)
        all_ones[i] = all_ones[i] & all_ones[i - span];
    high_plus_one[0] = !entry[3];
    for (int i = 1; i < 13; i++)
      high_plus_one[i] = entry[3 + i] ^ all_ones[i - 1];

    low_through = {1'b0, entry[2:0]} + {1'b0, length};
    low_next = {1'b0, entry[2:0]} + {1'b0, length} + 4'd1;
    release_sums = {length, low_through[3] ? high_plus_one : entry[15:3], low_through[2:0],
                    low_next[3] ? high_plus_one : entry[15:3], low_next[2:0]};
  endfunction

  logic [34:0] sums_pending;
  logic [34:0] sums_written;
  logic [34:0] sums_file;
  logic [34:0] sums_zero;

  assign sums_pending = release_sums(pending_state);
  assign sums_written = release_sums(written_state);
  assign sums_file = release_sums(state_read);
  assign sums_zero = release_sums('0);
  assign {run_length, released_through, expected_next} = ({35{select_pending}} & sums_pending)
                                                         | ({35{select_written}} & sums_written)
                                                         | ({35{select_file}} & sums_file)
                                                         | ({35{select_zero}} & sums_zero);

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      if (offset != 3'd0)
        held_next[k] = offset == 3'(k) ? {!header_null, candidate_slot[6:1], candidate_slot[0] | header_null}
                                       : {held_valid[k], held_slot[k]};
      else
        held_next[k] = '0;
    end
    if (offset == 3'd0)
      for (int k = 1; k <= 6; k++)
        for (int source = 2; source <= 6; source++)
          if (source == k + 1 + int'(run_length))
            held_next[k] = {held_valid[source], held_slot[source]};
  end

  assign state_next[15:0] = offset == 3'd0 ? expected_next : expected;
  assign state_next[63:16] = held_next;

  // RELEASED SLOTS
  // Held null fragments are released with the others but have no slot for the drain, so the
  // slots of the run are packed to the front. A slot's place is the count of slots held below
  // it. Slots past the run land at or above the run's own count, which the drain never reads.
  logic [2:0]      slots_released;
  logic [5:0][6:0] packed_slots;

  always_comb begin
    logic [2:0] rank;

    slots_released = '0;
    packed_slots = '0;
    rank = '0;
    for (int k = 1; k <= 6; k++) begin
      for (int place = 0; place < k; place++)
        if (held_valid[k] && rank == 3'(place))
          packed_slots[place] = packed_slots[place] | held_slot[k];
      if (held_valid[k] && run_length >= 3'(k))
        slots_released = slots_released + 3'd1;
      rank = rank + 3'(held_valid[k]);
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
      for (int n = 0; n < LANES; n++) begin
        stored_select[n] <= header_select[n];
        for (int tag = 0; tag < 2; tag++)
          stored_tag_select[n][tag] <= header_lane == 2'(n) && header_tag == 1'(tag);
      end
      stored_run <= header_run;
      stored_count <= header_count;
      stored_end <= header_end;
      stored_tag <= header_tag;
      stored_null <= header_null;
      stored_sender <= beat_sender;
      stored_held <= slots_released;
      stored_release_slots <= packed_slots;
      stored_acknowledge <= released_through;
      pending_state <= state_next;
    end
    if (beat_valid && beat_first)
      stored_discard <= header_hit;
    else
      stored_discard <= stored_discard | stored_hit;
  end

  // ACTION STAGE
  logic action_passed;
  logic action_failed;
  logic action_allocate;
  logic action_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_passed <= 1'b0;
      action_failed <= 1'b0;
      action_allocate <= 1'b0;
      action_release <= 1'b0;
    end else begin
      action_passed <= beat_passed;
      action_failed <= beat_failed;
      action_allocate <= beat_allocate;
      action_release <= beat_passed & beat_offset == 3'd0;
    end
  end

  // The abort hit of the fragment in progress is an AND-OR of registers by lane and tag, because
  // it reaches the drain's queue writes and the free map in the action stage.
  always_comb begin
    stored_hit = 1'b0;
    for (int n = 0; n < LANES; n++)
      stored_hit = stored_hit | |(stored_tag_select[n] & abort_tag_hit[n]);
  end

  assign fragment_slot = stored_slot;
  assign fragment_lane = stored_lane;
  assign fragment_way = stored_way;
  assign fragment_run = stored_run;
  assign fragment_count = stored_count;
  assign fragment_end = stored_end;
  assign fragment_tag = stored_tag;
  assign fragment_null = stored_null;
  assign fragment_discard = stored_discard | stored_hit;
  assign fragment_select = stored_select;

  // A null fragment took no slot, so the window sees neither its pass nor its failure.
  assign allocate = action_allocate;
  assign passed = action_passed & !stored_null;
  assign failed = action_failed & !stored_null;
  assign release_valid = action_release;
  assign release_held = stored_held;
  assign release_slots = stored_release_slots;

  // REGISTER FILE WRITE
  assign file_write = action_passed;
  assign file_sender = stored_sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known <= '0;
      written_valid <= 1'b0;
    end else begin
      if (file_write)
        known[file_sender] <= 1'b1;
      written_valid <= file_write;
    end
  end

  always_ff @(posedge clk) begin
    if (file_write)
      written_state <= pending_state;
  end

  // CREDIT AND ACKNOWLEDGEMENT
  assign spend_valid = action_passed & !fragment_null & !fragment_discard;
  assign acknowledge_valid = action_release;
  assign acknowledge_sender = stored_sender;
  assign acknowledge_sequence = stored_acknowledge;

  // COUNTER EVENTS
  logic header;

  assign header = beat_valid & beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= beat_passed & !beat_null;
      events[1] <= beat_passed & beat_null;
      events[2] <= header & duplicate;
      events[3] <= header & !duplicate & beyond;
      events[4] <= (header & !duplicate & !beyond & bad_count) | (active & (beat_last ^ at_last));
      events[5] <= header & !duplicate & !beyond & !bad_count & !header_null & !candidate_valid;
    end
  end

endmodule
