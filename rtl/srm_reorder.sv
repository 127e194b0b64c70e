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

  input  logic [6:0]          fragment_slot,
  input  logic [1:0]          fragment_lane,
  input  logic [WAY_BITS-1:0] fragment_way,
  input  logic [6:0]          fragment_run,
  input  logic [4:0]          fragment_count,
  input  logic                fragment_end,
  input  logic                fragment_tag,
  input  logic                fragment_null,
  input  logic                fragment_discard,
  input  logic                write_valid,
  input  logic                write_row,       // second row of the slot
  input  logic                allocate,
  input  logic                passed,
  input  logic                failed,
  input  logic                release_valid,
  input  logic [2:0]          release_held,
  input  logic [5:0][6:0]     release_slots,
  output logic                candidate_valid,
  output logic [6:0]          candidate_slot,
  output logic                advance,

  input  logic       abort_valid,
  input  logic [1:0] abort_lane,
  input  logic       abort_tag,

  // released fragments for the steer
  output logic                queue_valid,
  output logic [6:0]          queue_slot,
  output logic [1:0]          queue_lane,
  output logic [WAY_BITS-1:0] queue_way,
  output logic                queue_tag,
  output logic                queue_end,
  output logic                queue_own,       // the fragment that passed in this cycle, fields below
  output logic                queue_pair,
  output logic [6:0]          queue_run,
  output logic [4:0]          queue_count,
  output logic                discard_return,
  output logic [1:0]          discard_lane,
  output logic [WAY_BITS-1:0] discard_way,

  // steer picks and finished transfers
  input  logic [6:0]            pick_slot,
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
  logic stored_pair;
  logic fragment_pair;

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

  assign fragment_pair = beat_first ? pair : stored_pair;
  assign write_busy = write_valid;
  assign write_pair = pair;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_valid & pair == 1'(m / 2);
    assign address = write_here ? {fragment_slot, write_row} : read_address[m];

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
  logic [ENTRY_BITS-1:0] entry [SLOTS];
  logic [SLOTS-1:0]      entry_clk;
  logic [SLOTS-1:0]      slot_null;
  logic [SLOTS-1:0]      slot_discard;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] lane;
    logic       tag;

    srm_clock_gate u_gate (
      .clk     (clk),
      .enable  (allocate & candidate_slot == 7'(s)),
      .scan_en (scan_en),
      .gclk    (entry_clk[s])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[s]) begin
      stored <= {fragment_lane, fragment_way, fragment_run, fragment_count, fragment_end, fragment_tag, fragment_pair};
    end

    assign entry[s] = stored;

    assign lane = entry[s][ENTRY_BITS-1 -: 2];
    assign tag = entry[s][1];

    // An abort marks every slot of the lane's running pass, held or queued.
    always_ff @(posedge clk) begin
      if (allocate && candidate_slot == 7'(s))
        slot_discard[s] <= fragment_discard;
      else if (abort_valid && lane == abort_lane && tag == abort_tag)
        slot_discard[s] <= 1'b1;
      if (passed && fragment_slot == 7'(s))
        slot_null[s] <= fragment_null | fragment_discard;
    end
  end

  // PICK READ
  assign pick_count = entry[pick_slot][7:3];
  assign pick_run = entry[pick_slot][14:8];
  assign pick_end = entry[pick_slot][2];
  assign pick_tag = entry[pick_slot][1];
  assign pick_pair = entry[pick_slot][0];
  assign pick_discard = slot_discard[pick_slot];

  // RELEASE DRAIN
  logic            group_valid;
  logic [2:0]      group_index;
  logic [2:0]      group_last;
  logic [6:0]      group_own;
  logic [6:1][6:0] group_slots;
  logic [6:0]      group_slot;
  logic            drain_valid;
  logic            drain_null;
  logic            drain_discard;
  logic            drain_free;
  logic [2:0]      remaining;
  logic [2:0]      remaining_next;

  assign group_slot = group_index == 3'd0 ? group_own : group_slots[group_index];
  assign drain_valid = group_valid | release_valid;
  assign drain_null = group_valid ? slot_null[group_slot] : fragment_null;
  assign drain_discard = group_valid ? slot_discard[group_slot] : fragment_discard;
  assign drain_free = drain_valid & (drain_null | drain_discard);

  assign queue_valid = drain_valid & !drain_null & !drain_discard;
  assign queue_slot = group_valid ? group_slot : fragment_slot;
  assign queue_lane = group_valid ? entry[group_slot][ENTRY_BITS-1 -: 2] : fragment_lane;
  assign queue_way = group_valid ? entry[group_slot][ENTRY_BITS-3 -: WAY_BITS] : fragment_way;
  assign queue_tag = group_valid ? entry[group_slot][1] : fragment_tag;
  assign queue_end = group_valid ? entry[group_slot][2] : fragment_end;
  assign queue_own = !group_valid;
  assign queue_pair = fragment_pair;
  assign queue_run = fragment_run;
  assign queue_count = fragment_count;
  assign discard_return = drain_valid & drain_discard & !drain_null;
  assign discard_lane = queue_lane;
  assign discard_way = queue_way;

  // A fragment that passes with nothing queued ahead of it is drained in the same cycle, so only
  // the held ones that follow it wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (release_valid) begin
      group_valid <= group_valid | release_held != 3'd0;
    end else if (group_index == group_last) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      group_index <= 3'(!group_valid);
      group_last <= release_held;
      group_own <= fragment_slot;
      group_slots <= release_slots;
    end else begin
      group_index <= group_index + 3'd1;
    end
  end

  // The ingress register takes a beat only if the release that beat may cause finds the drain free
  // of older groups.
  assign remaining = group_valid ? group_last - group_index + 3'd1 : 3'd0;
  assign remaining_next = release_valid ? release_held + 3'(group_valid) : remaining - 3'(group_valid);
  assign advance = remaining_next <= 3'd1;

  // FREE LIST
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] released;
  logic [6:0]       first_free;
  logic             any_free;
  logic             load_candidate;
  logic [2:0]       release_count;
  logic [2:0]       released_count;
  logic             allocated;

  always_comb begin
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free[s])
        first_free = 7'(s);
  end

  assign any_free = |free;
  assign load_candidate = !candidate_valid | allocate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      released[s] = (failed && fragment_slot == 7'(s))
                    || (drain_free && queue_slot == 7'(s))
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
      candidate_valid <= 1'b0;
      free_count <= 8'(SLOTS);
      released_count <= '0;
      allocated <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        free[s] <= (free[s] & !(load_candidate && first_free == 7'(s))) | released[s];
      if (load_candidate)
        candidate_valid <= any_free;
      released_count <= release_count;
      allocated <= allocate;
      free_count <= free_count - 8'(allocated) + 8'(released_count);
    end
  end

  always_ff @(posedge clk) begin
    if (load_candidate)
      candidate_slot <= first_free;
  end

endmodule
