// Reorder window with its slot table, free list and release drain.
module srm_reorder
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [511:0] beat_data,

  // beat in the ingress register
  input  logic       write_valid,
  input  logic [6:0] write_slot,
  input  logic       write_row,       // second row of the slot

  // fragment in the tracker's action stage
  input  logic [6:0]          fragment_slot,
  input  logic [1:0]          fragment_lane,
  input  logic [WAY_BITS-1:0] fragment_way,
  input  logic [6:0]          fragment_run,
  input  logic [4:0]          fragment_count,
  input  logic                fragment_end,
  input  logic                fragment_tag,
  input  logic                fragment_null,
  input  logic                fragment_discard,
  input  logic [WAYS-1:0]     fragment_select [LANES],   // one-hot
  input  logic                allocate,
  input  logic                passed,
  input  logic                failed,
  input  logic                release_valid,
  input  logic [2:0]          release_held,
  input  logic [5:0][6:0]     release_slots,
  output logic                candidate_valid,
  output logic [6:0]          candidate_slot,
  output logic                advance,

  input  logic             abort_valid,
  input  logic [1:0]       abort_lane,
  input  logic             abort_tag,
  input  logic [LANES-1:0] abort_table_hit,     // one-hot copy of the abort for the discard marks
  input  logic             abort_table_tag,

  // released fragments for the steer
  output logic                queue_valid,
  output logic [6:0]          queue_slot,
  output logic [WAYS-1:0]     queue_select [LANES],    // one-hot lane and way
  output logic [WAY_BITS-1:0] queue_way,
  output logic                queue_tag,
  output logic                queue_end,
  output logic                queue_own,       // the fragment that passed in this cycle, fields below
  output logic                queue_pair,
  output logic [6:0]          queue_run,
  output logic [4:0]          queue_count,
  output logic                discard_return,

  // steer picks and finished transfers
  input  logic [SLOTS-1:0]      pick_select,     // one-hot
  output logic [4:0]            pick_count,
  output logic                  pick_pair,
  output logic [6:0]            pick_run,
  output logic                  pick_end,
  output logic                  pick_tag,
  output logic                  pick_discard,
  input  logic                  dropped,
  input  logic [6:0]            dropped_slot,
  input  logic [LANES-1:0]      finish_valid,
  input  logic [LANES-1:0][6:0] finish_slot,

  // window reads
  input  logic [3:0]        read_enable,
  input  logic [3:0][7:0]   read_address,
  output logic [3:0][255:0] read_data,
  output logic              write_busy,
  output logic              write_pair,

  output logic [7:0] free_count
);

  localparam int ENTRY_BITS = 2 + WAY_BITS + 7 + 5 + 3;

  // WRITER
  logic pair;
  logic stored_pair;     // start pair of the latest header, read by the action stage

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair <= 1'b0;
    else if (beat_valid)
      pair <= !pair;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first)
      stored_pair <= pair;
  end

  // A beat in the ingress register keeps its pair from reads whether or not it is written, so the
  // steer's SRAM grant starts from registers.
  assign write_busy = beat_valid;
  assign write_pair = pair;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_valid & pair == 1'(m / 2);
    assign address = write_here ? {write_slot, write_row} : read_address[m];

    srm_ram_256x256 u_sram (
      .clk   (clk),
      .ce    (write_here | read_enable[m]),
      .we    (write_here),
      .addr  (address),
      .wdata (beat_data[256 * (m % 2) +: 256]),
      .rdata (read_data[m])
    );
  end

  // SLOT TABLE
  // Written by the action stage, one cycle after the header took its slot.
  logic [ENTRY_BITS-1:0] entry [SLOTS];
  logic [SLOTS-1:0]      entry_clk;
  logic [SLOTS-1:0]      slot_null;
  logic [SLOTS-1:0]      slot_discard;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] lane;
    logic       tag;

    srm_clock_gate u_gate (
      .clk     (clk),
      .enable  (allocate & fragment_slot == 7'(s)),
      .scan_en (scan_en),
      .gclk    (entry_clk[s])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[s]) begin
      stored <= {fragment_lane, fragment_way, fragment_run, fragment_count, fragment_end, fragment_tag, stored_pair};
    end

    assign entry[s] = stored;

    assign lane = entry[s][ENTRY_BITS-1 -: 2];
    assign tag = entry[s][1];

    // An abort marks every slot of the lane's running pass, held or queued.
    always_ff @(posedge clk) begin
      if (allocate && fragment_slot == 7'(s))
        slot_discard[s] <= fragment_discard;
      else if (abort_table_hit[lane] && tag == abort_table_tag)
        slot_discard[s] <= 1'b1;
      if (passed && fragment_slot == 7'(s))
        slot_null[s] <= fragment_discard;
    end
  end

  // PICK READ
  // An AND-OR over the slots with the steer's one-hot select, so each select bit drives only the
  // fields of its own slot.
  logic [15:0] picked;

  always_comb begin
    picked = '0;
    for (int s = 0; s < SLOTS; s++)
      picked = picked | ({16{pick_select[s]}} & {entry[s][14:0], slot_discard[s]});
  end

  assign pick_run = picked[15:9];
  assign pick_count = picked[8:4];
  assign pick_end = picked[3];
  assign pick_tag = picked[2];
  assign pick_pair = picked[1];
  assign pick_discard = picked[0];

  // RELEASE DRAIN
  // The group register holds the slots still to drain, its first slot's table fields read one
  // cycle ahead. A release that finds more than one slot in it waits whole in the spare
  // register, which the ingress rule below keeps free for it.
  logic [2:0]          group_count;
  logic [6:0][6:0]     group_slots;
  logic [1:0]          group_lane;
  logic [WAY_BITS-1:0] group_way;
  logic [WAYS-1:0]     group_select [LANES];    // one-hot group_lane and group_way
  logic                group_tag;
  logic                group_end;
  logic                group_null;
  logic                group_discard;
  logic                group_void;      // first entry is a null fragment, which has no slot
  logic [2:0]          spare_count;
  logic [6:0][6:0]     spare_slots;
  logic                spare_void;
  logic                group_busy;
  logic                group_hit;
  logic                abort_seen;      // abort of the previous cycle, during the lookup
  logic [1:0]          abort_seen_lane;
  logic                abort_seen_tag;
  logic                drain_valid;
  logic                drain_null;
  logic                drain_discard;
  logic                drain_free;

  assign group_hit = (abort_valid & abort_lane == group_lane & abort_tag == group_tag)
                     | (abort_seen & abort_seen_lane == group_lane & abort_seen_tag == group_tag);
  assign drain_valid = group_busy | release_valid;
  assign drain_null = group_busy ? group_null : fragment_null | fragment_discard;
  assign drain_discard = group_busy ? group_discard | group_hit : fragment_discard;

  assign queue_valid = drain_valid & !drain_null & !drain_discard;
  assign queue_slot = group_busy ? group_slots[0] : fragment_slot;
  assign queue_way = group_busy ? group_way : fragment_way;
  assign queue_tag = group_busy ? group_tag : fragment_tag;
  assign queue_end = group_busy ? group_end : fragment_end;
  assign queue_own = !group_busy;
  assign queue_pair = stored_pair;
  assign queue_run = fragment_run;
  assign queue_count = fragment_count;
  assign discard_return = drain_valid & drain_discard & !drain_null;

  always_comb begin
    for (int n = 0; n < LANES; n++)
      queue_select[n] = group_busy ? group_select[n] : fragment_select[n];
  end

  // Next contents: the held slots of a release into an empty group, the released fragment and
  // its held slots behind a group on its last slot, the rest of the group, or the spare.
  logic            into_empty;
  logic            behind_last;
  logic            into_spare;
  logic            from_spare;
  logic [2:0]      group_count_next;
  logic [2:0]      spare_count_next;
  logic [6:0]      lookup_slot;
  logic            lookup_own;
  logic [6:0][6:0] released_group;

  assign released_group = {release_slots, fragment_slot};
  assign into_empty = release_valid & !group_busy;
  assign behind_last = release_valid & group_count == 3'd1;
  assign into_spare = release_valid & group_count > 3'd1;
  assign from_spare = !release_valid & group_count == 3'd1 & spare_count != 3'd0;

  always_comb begin
    if (into_empty)
      group_count_next = release_held;
    else if (behind_last)
      group_count_next = release_held + 3'd1;
    else if (from_spare)
      group_count_next = spare_count;
    else if (group_busy)
      group_count_next = group_count - 3'd1;
    else
      group_count_next = '0;
  end

  assign spare_count_next = into_spare ? release_held + 3'd1 : from_spare ? 3'd0 : spare_count;
  assign lookup_own = behind_last;
  assign lookup_slot = into_empty ? release_slots[0] : from_spare ? spare_slots[0] : group_slots[1];

  // group_busy is group_count != 0 kept as a register of its own, since it selects every drain
  // output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      group_busy <= 1'b0;
      spare_count <= '0;
    end else begin
      group_count <= group_count_next;
      group_busy <= group_count_next != 3'd0;
      spare_count <= spare_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (into_empty)
      group_slots <= {7'd0, release_slots};
    else if (behind_last)
      group_slots <= released_group;
    else if (from_spare)
      group_slots <= spare_slots;
    else
      group_slots <= {7'd0, group_slots[6:1]};
    if (into_spare) begin
      spare_slots <= released_group;
      spare_void <= fragment_null;
    end
  end

  // The lookup read has the depth for a decode of lane and way behind it, which costs far less
  // than a one-hot copy in every slot.
  logic [1:0]          lookup_lane;
  logic [WAY_BITS-1:0] lookup_way;

  assign lookup_lane = entry[lookup_slot][ENTRY_BITS-1 -: 2];
  assign lookup_way = entry[lookup_slot][ENTRY_BITS-3 -: WAY_BITS];

  always_ff @(posedge clk) begin
    if (lookup_own) begin
      {group_lane, group_way, group_tag, group_end} <= {fragment_lane, fragment_way, fragment_tag, fragment_end};
      for (int n = 0; n < LANES; n++)
        group_select[n] <= fragment_select[n];
      group_null <= fragment_null | fragment_discard;
      group_discard <= fragment_discard;
      group_void <= fragment_null;
    end else begin
      group_lane <= lookup_lane;
      group_way <= lookup_way;
      for (int n = 0; n < LANES; n++)
        for (int w = 0; w < WAYS; w++)
          group_select[n][w] <= lookup_lane == 2'(n) && lookup_way == WAY_BITS'(w);
      group_tag <= entry[lookup_slot][1];
      group_end <= entry[lookup_slot][2];
      group_null <= slot_null[lookup_slot] | (from_spare & spare_void);
      group_discard <= slot_discard[lookup_slot];
      group_void <= from_spare & spare_void;
    end
  end

  // An abort in the lookup cycle is not yet in the table's discard bit, so it is checked again
  // at the drain.
  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_seen <= 1'b0;
    else
      abort_seen <= abort_valid;
    abort_seen_lane <= abort_lane;
    abort_seen_tag <= abort_tag;
  end

  // The beat that enters the ingress register may release in the cycle after next, and the
  // beat now in it in the next cycle, which the group takes when at most one slot is left. The
  // spare then takes the later one. This is spare_count_next == 0 and group_count_next <= 1,
  // decoded from the registers without the adders, because it enables the ingress register's
  // clock gate. release_held is at most 6, so release_held + 1 never wraps to 0.
  always_comb begin
    if (release_valid)
      advance = spare_count == 3'd0 & (group_count == 3'd0 ? release_held <= 3'd1
                                                           : group_count == 3'd1 & release_held == 3'd0);
    else if (group_count == 3'd0)
      advance = spare_count == 3'd0;
    else if (group_count == 3'd1)
      advance = spare_count <= 3'd1;
    else
      advance = group_count == 3'd2 & spare_count == 3'd0;
  end

  // FREE LIST
  // Two candidates are kept off the free map. A header takes the first, or the second when the
  // action stage shows that the previous header took the first, so every header finds a slot
  // without waiting for the free map. Each cycle that took or lacks a candidate loads one from
  // a find-first over the map.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] lowest;
  logic [6:0]       first_free;
  logic             any_free;
  logic [1:0][6:0]  candidates;
  logic [1:0]       candidates_valid;
  logic             second;
  logic             load;
  logic [2:0]       release_count;
  logic [2:0]       released_count;

  // The find-first works on groups of eight slots and quarters of four groups. These signals
  // are kept, because ABC otherwise folds the shared prefix OR into one serial chain.
  (* keep *) logic [15:0] group_any;
  (* keep *) logic [3:0]  quarter_any;
  (* keep *) logic [3:0]  quarter_below;
  (* keep *) logic [15:0] group_below;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_any[g] = |free[8 * g +: 8];
    for (int q = 0; q < 4; q++)
      quarter_any[q] = |group_any[4 * q +: 4];
  end

  assign quarter_below = {|quarter_any[2:0], |quarter_any[1:0], quarter_any[0], 1'b0};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic below;

      below = quarter_below[q];
      for (int g = 4 * q; g < 4 * q + 4; g++) begin
        group_below[g] = below;
        below = below | group_any[g];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic clear;

      clear = !group_below[g];
      for (int i = 0; i < 8; i++) begin
        lowest[8 * g + i] = free[8 * g + i] & clear;
        clear = clear & !free[8 * g + i];
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int s = 0; s < SLOTS; s++)
      first_free = first_free | ({7{lowest[s]}} & 7'(s));
  end

  assign any_free = |quarter_any;

  assign second = allocate | !candidates_valid[0];
  assign candidate_valid = second ? candidates_valid[1] : candidates_valid[0];
  assign candidate_slot = second ? candidates[1] : candidates[0];
  assign load = second | !candidates_valid[1];

  // The drain's free is split by its source, so each slot decodes a register and a term of
  // registers, and the drain's multiplexers stay off the map.
  logic group_free;
  logic own_free;

  assign group_free = group_busy & !group_void & (group_null | group_discard | group_hit);
  assign own_free = !group_busy & release_valid & !fragment_null & fragment_discard;
  assign drain_free = group_free | own_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      released[s] = (fragment_slot == 7'(s) && (failed || own_free))
                    || (group_free && group_slots[0] == 7'(s))
                    || (dropped && dropped_slot == 7'(s));
      for (int n = 0; n < LANES; n++)
        if (finish_valid[n] && finish_slot[n] == 7'(s))
          released[s] = 1'b1;
    end
  end

  always_comb begin
    release_count = 3'(failed) + 3'(drain_free) + 3'(dropped);
    for (int n = 0; n < LANES; n++)
      release_count = release_count + 3'(finish_valid[n]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      candidates_valid <= '0;
      free_count <= 8'(SLOTS);
      released_count <= '0;
    end else begin
      free <= (free & ~(lowest & {SLOTS{load}})) | released;
      if (second)
        candidates_valid[0] <= candidates_valid[1];
      if (load)
        candidates_valid[1] <= any_free;
      released_count <= release_count;
      free_count <= free_count - 8'(allocate) + 8'(released_count);
    end
  end

  always_ff @(posedge clk) begin
    if (second)
      candidates[0] <= candidates[1];
    if (load)
      candidates[1] <= first_free;
  end

endmodule
