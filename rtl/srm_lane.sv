// Merge lane with its staging, run table, head buffers, loser tree and egress.
module srm_lane #(
  parameter int WAYS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  // LINK FROM THE TOP
  input  logic         feed_valid,
  output logic         feed_ready,
  input  logic [255:0] feed_data,
  input  logic [3:0]   feed_way,
  input  logic [2:0]   feed_word,
  input  logic [4:0]   feed_count,
  input  logic         feed_eor,
  input  logic         feed_last,
  input  logic         feed_tag,
  input  logic [6:0]   feed_run,
  // PAGE RELEASES AND PASS STARTS
  output logic         rel_page_valid,
  output logic [3:0]   rel_page_way,
  output logic         rel_pass,
  // REGISTER BUS
  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  // EGRESS
  output logic [127:0] egr_tdata,
  output logic         egr_tlast,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int PAGES = 64 / WAYS;
  localparam int SLOT_BITS = $clog2(PAGES);
  localparam int WAY_BITS = $clog2(WAYS);

  // RESET RETIMING
  logic reset_stage1;
  logic reset_stage2;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign lane_rst_n = test_mode ? rst_n : reset_stage2;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // FEED AND STAGING
  logic                           fragment_start;
  logic                           table_block;
  logic                           write_valid;
  logic                           write_pair;
  logic [7:0]                     write_addr;
  logic [255:0]                   write_data;
  logic                           write_fire;
  logic [WAY_BITS-1:0]            write_way;
  logic [SLOT_BITS-1:0]           write_slot;
  logic [2:0]                     write_word;
  logic [3:0]                     write_last;
  logic                           write_eor;
  logic [WAYS-1:0][SLOT_BITS-1:0] fetch_slot;
  logic [WAYS-1:0]                fetch_wrap;
  logic [WAYS-1:0]                page_staged;
  logic [WAYS-1:0]                page_complete;
  logic [WAYS-1:0][3:0]           page_last;
  logic [WAYS-1:0]                page_eor;
  logic [WAYS-1:0]                page_tag;
  logic [WAYS-1:0]                page_done;
  logic [WAYS-1:0]                flush_step;
  logic                           page_alloc;
  logic                           tag_busy;
  logic [WAYS-1:0]                refill_want;
  logic [WAYS-1:0][7:0]           refill_addr;
  logic [WAYS-1:0]                refill_grant;
  logic [3:0][127:0]              refill_data;

  // MERGE
  logic                           tag;
  logic [WAYS-1:0]                out;
  logic [WAYS-1:0]                clear;
  logic [WAYS-1:0]                cand_valid;
  logic [WAYS-1:0]                cand_out;
  logic [WAYS-1:0][63:0]          cand_key;
  logic [WAYS-1:0]                pop_select;
  logic [127:0]                   pop_record;
  logic [WAYS-1:0]                run_done;
  logic                           pop_pending;
  logic                           end_pending;
  logic                           pass_start;
  logic [WAYS-1:0]                start_out;
  logic                           pass_end;
  logic                           running;
  logic                           abort;
  logic                           stalled;
  logic                           run;
  logic                           record_taken;

  // RUN TABLE
  logic                           op_valid;
  logic                           op_read;
  logic [6:0]                     op_run;
  logic                           op_done;
  logic [33:0]                    op_data;
  logic                           end_busy;
  logic [WAYS-1:0][6:0]           current_run;
  logic [WAYS-1:0]                run_end;

  srm_lane_feed #(
    .WAYS (WAYS)
  ) u_feed (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid),
    .feed_ready     (feed_ready),
    .feed_data      (feed_data),
    .feed_way       (feed_way),
    .feed_word      (feed_word),
    .feed_count     (feed_count),
    .feed_eor       (feed_eor),
    .feed_last      (feed_last),
    .feed_tag       (feed_tag),
    .fragment_start (fragment_start),
    .table_block    (table_block),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_fire     (write_fire),
    .write_way      (write_way),
    .write_slot     (write_slot),
    .write_word     (write_word),
    .write_last     (write_last),
    .write_eor      (write_eor),
    .tag            (tag),
    .fetch_slot     (fetch_slot),
    .fetch_wrap     (fetch_wrap),
    .page_staged    (page_staged),
    .page_complete  (page_complete),
    .page_last      (page_last),
    .page_eor       (page_eor),
    .page_tag       (page_tag),
    .page_alloc     (page_alloc),
    .tag_busy       (tag_busy)
  );

  srm_stage_mem #(
    .WAYS (WAYS)
  ) u_stage (
    .clk          (clk),
    .refill_want  (refill_want),
    .refill_addr  (refill_addr),
    .refill_grant (refill_grant),
    .write_valid  (write_valid),
    .write_pair   (write_pair),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_fire   (write_fire),
    .read_data    (refill_data)
  );

  srm_run_table #(
    .WAYS (WAYS)
  ) u_runs (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .fragment_start (fragment_start),
    .fragment_run   (feed_run),
    .fragment_count (feed_count),
    .fragment_eor   (feed_eor),
    .table_block    (table_block),
    .run_end        (run_end),
    .current_run    (current_run),
    .pop            (pop_select & {WAYS{run}}),
    .pass_start     (pass_start),
    .end_busy       (end_busy),
    .op_valid       (op_valid),
    .op_read        (op_read),
    .op_run         (op_run),
    .op_done        (op_done),
    .op_data        (op_data)
  );

  srm_head_buf #(
    .WAYS (WAYS)
  ) u_heads (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .tag           (tag),
    .out           (out),
    .clear         (clear),
    .pop_select    (pop_select),
    .run           (run),
    .cand_valid    (cand_valid),
    .cand_out      (cand_out),
    .cand_key      (cand_key),
    .pop_record    (pop_record),
    .run_done      (run_done),
    .fetch_slot    (fetch_slot),
    .page_staged   (page_staged),
    .page_complete (page_complete),
    .page_last     (page_last),
    .page_eor      (page_eor),
    .page_tag      (page_tag),
    .flush_step    (flush_step),
    .page_done     (page_done),
    .refill_want   (refill_want),
    .refill_addr   (refill_addr),
    .refill_grant  (refill_grant),
    .refill_data   (refill_data),
    .bypass_fire   (write_fire),
    .bypass_way    (write_way),
    .bypass_slot   (write_slot),
    .bypass_word   (write_word),
    .bypass_last   (write_last),
    .bypass_eor    (write_eor),
    .bypass_data   (write_data)
  );

  // A way that is out discards the staged pages of the current tag, which
  // flushes every way after an abort.
  srm_page_release #(
    .WAYS (WAYS)
  ) u_release (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .tag            (tag),
    .flush          (out),
    .page_done      (page_done),
    .page_staged    (page_staged),
    .page_complete  (page_complete),
    .page_tag       (page_tag),
    .fetch_slot     (fetch_slot),
    .fetch_wrap     (fetch_wrap),
    .flush_step     (flush_step),
    .rel_page_valid (rel_page_valid),
    .rel_page_way   (rel_page_way)
  );

  srm_loser_tree #(
    .WAYS (WAYS)
  ) u_tree (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .start       (pass_start),
    .start_out   (start_out),
    .active      (running),
    .abort       (abort),
    .run         (run),
    .cand_valid  (cand_valid),
    .cand_out    (cand_out),
    .cand_key    (cand_key),
    .pop_select  (pop_select),
    .pop_pending (pop_pending),
    .end_pending (end_pending),
    .pass_end    (pass_end),
    .stalled     (stalled)
  );

  srm_egress u_egress (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .pop        (pop_pending),
    .pass_end   (end_pending),
    .pop_record (pop_record),
    .run        (run),
    .taken      (record_taken),
    .egr_tdata  (egr_tdata),
    .egr_tlast  (egr_tlast),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready)
  );

  srm_lane_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .op_valid     (op_valid),
    .op_read      (op_read),
    .op_run       (op_run),
    .op_done      (op_done),
    .op_data      (op_data),
    .end_busy     (end_busy),
    .current_run  (current_run),
    .run_end      (run_end),
    .tree_busy    (pop_pending || end_pending),
    .pop_held     (pop_pending && !run),
    .pass_end     (pass_end),
    .stalled      (stalled),
    .run_done     (run_done),
    .tag_busy     (tag_busy),
    .feed_ready   (feed_ready),
    .pass_start   (pass_start),
    .start_out    (start_out),
    .running      (running),
    .abort        (abort),
    .tag          (tag),
    .out          (out),
    .clear        (clear),
    .rel_pass     (rel_pass),
    .record_taken (record_taken),
    .page_alloc   (page_alloc),
    .page_release (rel_page_valid)
  );

endmodule
