// Top level of the Columba-SRM shuffle receive merger.
module srm_top
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic [511:0] ing_tdata,
  input  logic [36:0]  ing_tuser,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  output logic [31:0] crd_data,
  output logic        crd_valid,
  input  logic        crd_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [127:0] egr0_tdata,
  output logic         egr0_tlast,
  output logic         egr0_tvalid,
  input  logic         egr0_tready,

  output logic [127:0] egr1_tdata,
  output logic         egr1_tlast,
  output logic         egr1_tvalid,
  input  logic         egr1_tready,

  output logic [127:0] egr2_tdata,
  output logic         egr2_tlast,
  output logic         egr2_tvalid,
  input  logic         egr2_tready,

  output logic [127:0] egr3_tdata,
  output logic         egr3_tlast,
  output logic         egr3_tvalid,
  input  logic         egr3_tready,

  input  logic [511:0] ptx_in_data,
  input  logic [23:0]  ptx_in_side,
  output logic [511:0] ptx_out_data,
  output logic [23:0]  ptx_out_side,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [24:0] scan_in,
  output logic [24:0] scan_out
);

  // RESETS
  // The lanes take the synchronized reset and retime it by two flops of their own, as the top does
  // here, so every core flop leaves reset on one edge.
  logic       reset_synced;
  logic       lane_rst_n;
  logic [1:0] reset_retimed;
  logic       core_rst_n;

  srm_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_synced)
  );

  assign lane_rst_n = test_mode ? rst_n : reset_synced;

  always_ff @(posedge clk) begin
    reset_retimed <= {reset_retimed[0], lane_rst_n};
  end

  assign core_rst_n = test_mode ? rst_n : reset_retimed[1];

  // PASS-THROUGH BUS
  logic [535:0] ptx_middle;

  srm_ptx_stage u_ptx0 (
    .clk     (clk),
    .bus_in  ({ptx_in_side, ptx_in_data}),
    .bus_out (ptx_middle)
  );

  srm_ptx_stage u_ptx1 (
    .clk     (clk),
    .bus_in  (ptx_middle),
    .bus_out ({ptx_out_side, ptx_out_data})
  );

  // INGRESS
  logic         advance;
  logic         head_valid;
  logic [5:0]   read_sender;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [36:6]  beat_user;
  logic [5:0]   beat_sender;
  logic [511:0] beat_data;

  srm_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ing_tdata   (ing_tdata),
    .ing_tuser   (ing_tuser),
    .ing_tlast   (ing_tlast),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .advance     (advance),
    .head_valid  (head_valid),
    .read_sender (read_sender),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .beat_sender (beat_sender),
    .beat_data   (beat_data)
  );

  // SEQUENCE TRACKER
  logic                  candidate_valid;
  logic [6:0]            candidate_slot;
  logic [WAYS-1:0]       current_valid [LANES];
  logic [WAYS-1:0]       current_ended [LANES];
  logic [WAYS-1:0][12:0] current_run [LANES];
  logic [WAYS-1:0]       next_valid [LANES];
  logic [WAYS-1:0]       next_ended [LANES];
  logic [WAYS-1:0][12:0] next_run [LANES];
  logic [LANES-1:0]      lane_tag;
  logic                  abort_valid;
  logic [1:0]            abort_lane;
  logic                  abort_tag;
  logic [LANES-1:0]      abort_table_hit;
  logic                  abort_table_tag;
  logic [1:0]            abort_tag_hit [LANES];
  logic [6:0]            fragment_slot;
  logic [1:0]            fragment_lane;
  logic [WAY_BITS-1:0]   fragment_way;
  logic [6:0]            fragment_run;
  logic [4:0]            fragment_count;
  logic                  fragment_end;
  logic                  fragment_tag;
  logic                  fragment_null;
  logic                  fragment_discard;
  logic [WAYS-1:0]       fragment_select [LANES];
  logic                  write_valid;
  logic [6:0]            write_slot;
  logic                  write_row;
  logic                  allocate;
  logic                  passed;
  logic                  failed;
  logic                  release_valid;
  logic [2:0]            release_held;
  logic [5:0][6:0]       release_slots;
  logic                  spend_valid;
  logic                  acknowledge_valid;
  logic [5:0]            acknowledge_sender;
  logic [15:0]           acknowledge_sequence;
  logic [5:0]            events;

  srm_seq_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .head_valid           (head_valid),
    .read_sender          (read_sender),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_user            (beat_user),
    .beat_sender          (beat_sender),
    .candidate_valid      (candidate_valid),
    .candidate_slot       (candidate_slot),
    .current_valid        (current_valid),
    .current_ended        (current_ended),
    .current_run          (current_run),
    .next_valid           (next_valid),
    .next_run             (next_run),
    .lane_tag             (lane_tag),
    .abort_valid          (abort_valid),
    .abort_lane           (abort_lane),
    .abort_tag_hit        (abort_tag_hit),
    .write_valid          (write_valid),
    .write_slot           (write_slot),
    .write_row            (write_row),
    .fragment_slot        (fragment_slot),
    .fragment_lane        (fragment_lane),
    .fragment_way         (fragment_way),
    .fragment_run         (fragment_run),
    .fragment_count       (fragment_count),
    .fragment_end         (fragment_end),
    .fragment_tag         (fragment_tag),
    .fragment_null        (fragment_null),
    .fragment_discard     (fragment_discard),
    .fragment_select      (fragment_select),
    .allocate             (allocate),
    .passed               (passed),
    .failed               (failed),
    .release_valid        (release_valid),
    .release_held         (release_held),
    .release_slots        (release_slots),
    .spend_valid          (spend_valid),
    .acknowledge_valid    (acknowledge_valid),
    .acknowledge_sender   (acknowledge_sender),
    .acknowledge_sequence (acknowledge_sequence),
    .events               (events)
  );

  // REORDER WINDOW
  logic                  queue_valid;
  logic [6:0]            queue_slot;
  logic [WAYS-1:0]       queue_select [LANES];
  logic [WAY_BITS-1:0]   queue_way;
  logic                  queue_tag;
  logic                  queue_end;
  logic                  queue_own;
  logic                  queue_pair;
  logic [6:0]            queue_run;
  logic [4:0]            queue_count;
  logic                  discard_return;
  logic [SLOTS-1:0]      pick_select;
  logic [4:0]            pick_count;
  logic                  pick_pair;
  logic [6:0]            pick_run;
  logic                  pick_end;
  logic                  pick_tag;
  logic                  pick_discard;
  logic                  dropped;
  logic [6:0]            dropped_slot;
  logic [1:0]            dropped_lane;
  logic [WAY_BITS-1:0]   dropped_way;
  logic [LANES-1:0]      finish_valid;
  logic [LANES-1:0][6:0] finish_slot;
  logic [3:0]            read_enable;
  logic [3:0][7:0]       read_address;
  logic [3:0][255:0]     read_data;
  logic                  write_busy;
  logic                  write_pair;
  logic [7:0]            free_count;

  srm_reorder u_reorder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_row        (write_row),
    .fragment_slot    (fragment_slot),
    .fragment_lane    (fragment_lane),
    .fragment_way     (fragment_way),
    .fragment_run     (fragment_run),
    .fragment_count   (fragment_count),
    .fragment_end     (fragment_end),
    .fragment_tag     (fragment_tag),
    .fragment_null    (fragment_null),
    .fragment_discard (fragment_discard),
    .fragment_select  (fragment_select),
    .allocate         (allocate),
    .passed           (passed),
    .failed           (failed),
    .release_valid    (release_valid),
    .release_held     (release_held),
    .release_slots    (release_slots),
    .candidate_valid  (candidate_valid),
    .candidate_slot   (candidate_slot),
    .advance          (advance),
    .abort_valid      (abort_valid),
    .abort_lane       (abort_lane),
    .abort_tag        (abort_tag),
    .abort_table_hit  (abort_table_hit),
    .abort_table_tag  (abort_table_tag),
    .queue_valid      (queue_valid),
    .queue_slot       (queue_slot),
    .queue_select     (queue_select),
    .queue_way        (queue_way),
    .queue_tag        (queue_tag),
    .queue_end        (queue_end),
    .queue_own        (queue_own),
    .queue_pair       (queue_pair),
    .queue_run        (queue_run),
    .queue_count      (queue_count),
    .discard_return   (discard_return),
    .pick_select      (pick_select),
    .pick_count       (pick_count),
    .pick_pair        (pick_pair),
    .pick_run         (pick_run),
    .pick_end         (pick_end),
    .pick_tag         (pick_tag),
    .pick_discard     (pick_discard),
    .dropped          (dropped),
    .dropped_slot     (dropped_slot),
    .finish_valid     (finish_valid),
    .finish_slot      (finish_slot),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .write_busy       (write_busy),
    .write_pair       (write_pair),
    .free_count       (free_count)
  );

  // STEER
  logic [WAYS-1:0]                  moved_select [LANES];
  logic [WAYS-1:0][PAGE_BITS-1:0]   pages [LANES];
  logic [LANES-1:0]                 link_valid;
  logic [LANES-1:0][255:0]          link_data;
  logic [LANES-1:0][FIELD_BITS-1:0] link_fields;
  logic [LANES-1:0]                 link_free;
  logic [LANES-1:0]                 page_release;
  logic [LANES-1:0][WAY_BITS-1:0]   page_release_way;
  logic [LANES-1:0]                 pass_start;

  srm_steer u_steer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .queue_valid      (queue_valid),
    .queue_slot       (queue_slot),
    .queue_select     (queue_select),
    .queue_way        (queue_way),
    .queue_tag        (queue_tag),
    .queue_end        (queue_end),
    .queue_own        (queue_own),
    .queue_pair       (queue_pair),
    .queue_run        (queue_run),
    .queue_count      (queue_count),
    .pick_select      (pick_select),
    .pick_count       (pick_count),
    .pick_pair        (pick_pair),
    .pick_run         (pick_run),
    .pick_end         (pick_end),
    .pick_tag         (pick_tag),
    .pick_discard     (pick_discard),
    .dropped          (dropped),
    .dropped_slot     (dropped_slot),
    .dropped_lane     (dropped_lane),
    .dropped_way      (dropped_way),
    .finish_valid     (finish_valid),
    .finish_slot      (finish_slot),
    .moved_select     (moved_select),
    .pages            (pages),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .write_busy       (write_busy),
    .write_pair       (write_pair),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_fields      (link_fields),
    .link_free        (link_free),
    .page_release     (page_release),
    .page_release_way (page_release_way)
  );

  // CREDIT RETURN
  logic [WAYS-1:0]       rewrite_entry [LANES];
  logic [31:0]           cfg_wdata;
  logic [LANES-1:0][5:0] pool;

  srm_credit u_credit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .current_valid        (current_valid),
    .current_ended        (current_ended),
    .current_run          (current_run),
    .next_valid           (next_valid),
    .next_ended           (next_ended),
    .next_run             (next_run),
    .rewrite_entry        (rewrite_entry),
    .rewrite_run          (cfg_wdata[12:0]),
    .lane_tag             (lane_tag),
    .ended_valid          (queue_valid & queue_end),
    .ended_select         (queue_select),
    .ended_tag            (queue_tag),
    .spend_valid          (spend_valid),
    .spend_select         (fragment_select),
    .spend_end            (fragment_end),
    .moved_select         (moved_select),
    .pages                (pages),
    .finish_valid         (finish_valid),
    .dropped              (dropped),
    .dropped_lane         (dropped_lane),
    .dropped_way          (dropped_way),
    .discard_return       (discard_return),
    .discard_select       (queue_select),
    .acknowledge_valid    (acknowledge_valid),
    .acknowledge_sender   (acknowledge_sender),
    .acknowledge_sequence (acknowledge_sequence),
    .crd_data             (crd_data),
    .crd_valid            (crd_valid),
    .crd_ready            (crd_ready),
    .pool                 (pool)
  );

  // REGISTERS
  logic                   access_start;
  logic                   access_write;
  logic [11:0]            access_address;
  logic [31:0]            access_wdata;
  logic                   access_busy;
  logic                   access_done;
  logic [31:0]            access_data;
  logic [LANES-1:0]       cfg_valid;
  logic                   cfg_we;
  logic [7:0]             cfg_addr;
  logic [LANES-1:0]       cfg_ack;
  logic [LANES-1:0][31:0] cfg_rdata;

  srm_reg_bridge u_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_busy    (access_busy),
    .access_done    (access_done),
    .access_data    (access_data)
  );

  srm_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_busy     (access_busy),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_wdata),
    .access_done     (access_done),
    .read_data       (access_data),
    .cfg_valid       (cfg_valid),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .events          (events),
    .free_count      (free_count),
    .pool            (pool),
    .pass_start      (pass_start),
    .ended_valid     (queue_valid & queue_end),
    .ended_select    (queue_select),
    .ended_tag       (queue_tag),
    .current_valid   (current_valid),
    .current_ended   (current_ended),
    .current_run     (current_run),
    .next_valid      (next_valid),
    .next_ended      (next_ended),
    .next_run        (next_run),
    .lane_tag        (lane_tag),
    .abort_valid     (abort_valid),
    .abort_lane      (abort_lane),
    .abort_tag       (abort_tag),
    .abort_table_hit (abort_table_hit),
    .abort_table_tag (abort_table_tag),
    .abort_tag_hit   (abort_tag_hit),
    .rewrite_entry   (rewrite_entry)
  );

  // LINKS AND LANES
  logic         feed0_valid;
  logic         feed0_ready;
  logic [255:0] feed0_data;
  logic [3:0]   feed0_way;
  logic [2:0]   feed0_word;
  logic [4:0]   feed0_count;
  logic         feed0_eor;
  logic         feed0_last;
  logic         feed0_tag;
  logic [6:0]   feed0_run;
  logic         rel0_page_valid;
  logic [3:0]   rel0_page_way;
  logic         rel0_pass;

  srm_link u_link0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (link_valid[0]),
    .in_data          (link_data[0]),
    .in_fields        (link_fields[0]),
    .free             (link_free[0]),
    .feed_valid       (feed0_valid),
    .feed_ready       (feed0_ready),
    .feed_data        (feed0_data),
    .feed_way         (feed0_way),
    .feed_word        (feed0_word),
    .feed_count       (feed0_count),
    .feed_eor         (feed0_eor),
    .feed_last        (feed0_last),
    .feed_tag         (feed0_tag),
    .feed_run         (feed0_run),
    .rel_page_valid   (rel0_page_valid),
    .rel_page_way     (rel0_page_way),
    .rel_pass         (rel0_pass),
    .page_release     (page_release[0]),
    .page_release_way (page_release_way[0]),
    .pass_start       (pass_start[0])
  );

  srm_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .feed_valid     (feed0_valid),
    .feed_ready     (feed0_ready),
    .feed_data      (feed0_data),
    .feed_way       (feed0_way),
    .feed_word      (feed0_word),
    .feed_count     (feed0_count),
    .feed_eor       (feed0_eor),
    .feed_last      (feed0_last),
    .feed_tag       (feed0_tag),
    .feed_run       (feed0_run),
    .rel_page_valid (rel0_page_valid),
    .rel_page_way   (rel0_page_way),
    .rel_pass       (rel0_pass),
    .cfg_valid      (cfg_valid[0]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .egr_tdata      (egr0_tdata),
    .egr_tlast      (egr0_tlast),
    .egr_tvalid     (egr0_tvalid),
    .egr_tready     (egr0_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  logic         feed1_valid;
  logic         feed1_ready;
  logic [255:0] feed1_data;
  logic [3:0]   feed1_way;
  logic [2:0]   feed1_word;
  logic [4:0]   feed1_count;
  logic         feed1_eor;
  logic         feed1_last;
  logic         feed1_tag;
  logic [6:0]   feed1_run;
  logic         rel1_page_valid;
  logic [3:0]   rel1_page_way;
  logic         rel1_pass;

  srm_link u_link1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (link_valid[1]),
    .in_data          (link_data[1]),
    .in_fields        (link_fields[1]),
    .free             (link_free[1]),
    .feed_valid       (feed1_valid),
    .feed_ready       (feed1_ready),
    .feed_data        (feed1_data),
    .feed_way         (feed1_way),
    .feed_word        (feed1_word),
    .feed_count       (feed1_count),
    .feed_eor         (feed1_eor),
    .feed_last        (feed1_last),
    .feed_tag         (feed1_tag),
    .feed_run         (feed1_run),
    .rel_page_valid   (rel1_page_valid),
    .rel_page_way     (rel1_page_way),
    .rel_pass         (rel1_pass),
    .page_release     (page_release[1]),
    .page_release_way (page_release_way[1]),
    .pass_start       (pass_start[1])
  );

  srm_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .feed_valid     (feed1_valid),
    .feed_ready     (feed1_ready),
    .feed_data      (feed1_data),
    .feed_way       (feed1_way),
    .feed_word      (feed1_word),
    .feed_count     (feed1_count),
    .feed_eor       (feed1_eor),
    .feed_last      (feed1_last),
    .feed_tag       (feed1_tag),
    .feed_run       (feed1_run),
    .rel_page_valid (rel1_page_valid),
    .rel_page_way   (rel1_page_way),
    .rel_pass       (rel1_pass),
    .cfg_valid      (cfg_valid[1]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .egr_tdata      (egr1_tdata),
    .egr_tlast      (egr1_tlast),
    .egr_tvalid     (egr1_tvalid),
    .egr_tready     (egr1_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  logic         feed2_valid;
  logic         feed2_ready;
  logic [255:0] feed2_data;
  logic [3:0]   feed2_way;
  logic [2:0]   feed2_word;
  logic [4:0]   feed2_count;
  logic         feed2_eor;
  logic         feed2_last;
  logic         feed2_tag;
  logic [6:0]   feed2_run;
  logic         rel2_page_valid;
  logic [3:0]   rel2_page_way;
  logic         rel2_pass;

  srm_link u_link2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (link_valid[2]),
    .in_data          (link_data[2]),
    .in_fields        (link_fields[2]),
    .free             (link_free[2]),
    .feed_valid       (feed2_valid),
    .feed_ready       (feed2_ready),
    .feed_data        (feed2_data),
    .feed_way         (feed2_way),
    .feed_word        (feed2_word),
    .feed_count       (feed2_count),
    .feed_eor         (feed2_eor),
    .feed_last        (feed2_last),
    .feed_tag         (feed2_tag),
    .feed_run         (feed2_run),
    .rel_page_valid   (rel2_page_valid),
    .rel_page_way     (rel2_page_way),
    .rel_pass         (rel2_pass),
    .page_release     (page_release[2]),
    .page_release_way (page_release_way[2]),
    .pass_start       (pass_start[2])
  );

  srm_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .feed_valid     (feed2_valid),
    .feed_ready     (feed2_ready),
    .feed_data      (feed2_data),
    .feed_way       (feed2_way),
    .feed_word      (feed2_word),
    .feed_count     (feed2_count),
    .feed_eor       (feed2_eor),
    .feed_last      (feed2_last),
    .feed_tag       (feed2_tag),
    .feed_run       (feed2_run),
    .rel_page_valid (rel2_page_valid),
    .rel_page_way   (rel2_page_way),
    .rel_pass       (rel2_pass),
    .cfg_valid      (cfg_valid[2]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .egr_tdata      (egr2_tdata),
    .egr_tlast      (egr2_tlast),
    .egr_tvalid     (egr2_tvalid),
    .egr_tready     (egr2_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  logic         feed3_valid;
  logic         feed3_ready;
  logic [255:0] feed3_data;
  logic [3:0]   feed3_way;
  logic [2:0]   feed3_word;
  logic [4:0]   feed3_count;
  logic         feed3_eor;
  logic         feed3_last;
  logic         feed3_tag;
  logic [6:0]   feed3_run;
  logic         rel3_page_valid;
  logic [3:0]   rel3_page_way;
  logic         rel3_pass;

  srm_link u_link3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (link_valid[3]),
    .in_data          (link_data[3]),
    .in_fields        (link_fields[3]),
    .free             (link_free[3]),
    .feed_valid       (feed3_valid),
    .feed_ready       (feed3_ready),
    .feed_data        (feed3_data),
    .feed_way         (feed3_way),
    .feed_word        (feed3_word),
    .feed_count       (feed3_count),
    .feed_eor         (feed3_eor),
    .feed_last        (feed3_last),
    .feed_tag         (feed3_tag),
    .feed_run         (feed3_run),
    .rel_page_valid   (rel3_page_valid),
    .rel_page_way     (rel3_page_way),
    .rel_pass         (rel3_pass),
    .page_release     (page_release[3]),
    .page_release_way (page_release_way[3]),
    .pass_start       (pass_start[3])
  );

  srm_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .feed_valid     (feed3_valid),
    .feed_ready     (feed3_ready),
    .feed_data      (feed3_data),
    .feed_way       (feed3_way),
    .feed_word      (feed3_word),
    .feed_count     (feed3_count),
    .feed_eor       (feed3_eor),
    .feed_last      (feed3_last),
    .feed_tag       (feed3_tag),
    .feed_run       (feed3_run),
    .rel_page_valid (rel3_page_valid),
    .rel_page_way   (rel3_page_way),
    .rel_pass       (rel3_pass),
    .cfg_valid      (cfg_valid[3]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .egr_tdata      (egr3_tdata),
    .egr_tlast      (egr3_tlast),
    .egr_tvalid     (egr3_tvalid),
    .egr_tready     (egr3_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // SCAN
  // The top's own chains are stitched at synthesis.
  assign scan_out[24:16] = '0;

endmodule
