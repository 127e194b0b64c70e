// Self-checking testbench of srm_top against the reference model, one test per run.
`timescale 1ns/1ps
module srm_tb;

  import srm_ref_pkg::*;
  import srm_bench_pkg::*;

  localparam real DRIVE_NS        = 0.1;    // inputs change this long after the clock edge
  localparam real RESET_OFFSET_NS = 0.37;   // reset pins move off the clock edges
  localparam real REG_PERIOD_NS   = 10.0;
  localparam int  REG_WAIT_LIMIT  = 400;    // reg_clk cycles for one handshake phase
  localparam int  PRINT_LIMIT     = 20;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES  = 8;

  // RUN CONTROL
  string test_name;
  int    seed;
  int    errors;
  string first_error;
  int    cycle;
  int    max_cycles;
  int    reg_cycle;
  bit    bench_ready = 1'b0;
  bit    trace;
  int    trace_from;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real  period_ns;
  real  reg_shift_ns;     // one-time phase step of reg_clk

  // DUT PORTS
  logic [511:0] ing_tdata;
  logic [36:0]  ing_tuser;
  logic         ing_tlast;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [31:0]  crd_data;
  logic         crd_valid;
  logic         crd_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] egr_tdata  [LANES];
  logic         egr_tlast  [LANES];
  logic         egr_tvalid [LANES];
  logic         egr_tready [LANES];
  logic [511:0] ptx_in_data;
  logic [23:0]  ptx_in_side;
  logic [511:0] ptx_out_data;
  logic [23:0]  ptx_out_side;
  logic         scan_en;
  logic         test_mode;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  srm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ing_tdata    (ing_tdata),
    .ing_tuser    (ing_tuser),
    .ing_tlast    (ing_tlast),
    .ing_tvalid   (ing_tvalid),
    .ing_tready   (ing_tready),
    .crd_data     (crd_data),
    .crd_valid    (crd_valid),
    .crd_ready    (crd_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .egr0_tdata   (egr_tdata[0]),
    .egr0_tlast   (egr_tlast[0]),
    .egr0_tvalid  (egr_tvalid[0]),
    .egr0_tready  (egr_tready[0]),
    .egr1_tdata   (egr_tdata[1]),
    .egr1_tlast   (egr_tlast[1]),
    .egr1_tvalid  (egr_tvalid[1]),
    .egr1_tready  (egr_tready[1]),
    .egr2_tdata   (egr_tdata[2]),
    .egr2_tlast   (egr_tlast[2]),
    .egr2_tvalid  (egr_tvalid[2]),
    .egr2_tready  (egr_tready[2]),
    .egr3_tdata   (egr_tdata[3]),
    .egr3_tlast   (egr_tlast[3]),
    .egr3_tvalid  (egr_tvalid[3]),
    .egr3_tready  (egr_tready[3]),
    .ptx_in_data  (ptx_in_data),
    .ptx_in_side  (ptx_in_side),
    .ptx_out_data (ptx_out_data),
    .ptx_out_side (ptx_out_side),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RANDOM NUMBERS
  logic [63:0] rng_state;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1)
      return 0;
    return int'(rand64() % 64'(n));
  endfunction

  function automatic bit chance(int permille);
    return rand_below(1000) < permille;
  endfunction

  // CHECK REPORTING
  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // MODEL STATE
  srm_sender  senders[SENDERS];
  srm_tracker tracker;
  srm_pass    passes[LANES][$];           // head is the running pass
  bit         run_on_way[LANES][128];
  int         lane_records[LANES];        // egress transfers since the core reset
  int         passes_programmed[LANES];   // expected PASS_COUNT
  int         last_pass_end[LANES];
  srm_run     ended_runs[LANES][$];       // runs of passes that ended whole, latest use of each number
  int         window_free;                // free slots, tracked only while the window is static
  int         run_uid;
  int         pass_uid;
  int         next_run_number[LANES];
  int         next_sender;
  int         abort_open;                 // lane whose abort write is under way, -1 for none
  int         abort_pass_uid;             // its running pass
  bit         frame_undecided;            // the frame on ingress began while that abort was open
  int unsigned undecided;                 // passed fragments that count as accepted or null

  // TRANSPORT STATE
  srm_transmission in_flight[$];
  srm_transmission bus_tx;
  int  bus_beat;
  bit  ing_fire;
  bit  ing_enable;
  int  resend_timeout;
  int  drop_permille;
  int  duplicate_permille;
  int  delay_permille;
  int  corrupt_permille;
  int  sender_turn;
  int  resend_turn;
  int  hold_below[SENDERS];   // keep sequences below this back
  int  resends;
  int  corrupted;

  // PORT MODES
  int  egress_permille[LANES];    // 1000 always ready, 0 held off
  int  credit_permille;

  // STATISTICS
  int  way_written[int];      // cycle in which the WAY_NEXT write was requested, by run uid
  int  first_grant[int];      // cycle of the run's first grant word, by run uid
  longint accepted_beats;
  longint accepted_records;
  int  last_ingress_cycle;
  int  ready_low_cycles;       // a beat offered and not taken
  int  credit_wait_cycles;     // nothing offered, no sender holds a credit
  int  ack_wait_cycles;        // nothing offered, credits held but every such sender has seven outstanding
  int  last_credit_cycle;
  bit  log_accepts;
  int  accept_cycle_log[$];
  int  accept_beats_log[$];
  int  accept_pass_log[$];
  int  grant_cycle_log[$];
  int  grant_count_log[$];
  int  ack_cycle_log[$];
  int  gap_lane_log[$];
  int  gap_cycles_log[$];
  bit  gap_ahead_log[$];      // next pass armed before the last record of the one before
  srm_run latency_run;
  int  latency_lane;
  int  latency_last_cycle;
  int  latency_valid_cycle;

  // RESET OBSERVATION
  logic rst_seen;
  logic reg_rst_seen;
  bit   core_in_reset;        // from the falling edge until ing_tready returns
  bit   left_reset_once;
  int   core_fall_edge;
  int   core_rise_edge;
  real  core_rise_time;
  int   core_fall_reg_edge;
  int   last_core_fall_reg_edge;
  real  core_leave_time;
  int   core_leave_cycle;
  real  reg_quiet_time;       // reg_clk edge from which a core reset quiets reg_ack
  int   reg_fall_edge;
  int   reg_rise_edge;
  real  clk_edge_time;

  // PORT HISTORY
  logic [535:0] ptx_delay [2];
  int   ptx_history;
  bit   crd_hold;
  logic [31:0] crd_previous;
  bit   egr_hold [LANES];
  logic [127:0] egr_previous_data [LANES];
  logic egr_previous_last [LANES];

  // HOST STATE
  bit   host_busy;
  int   host_req_cycle;
  int   host_done_cycle;
  real  host_ack_time;
  int   host_ack_reg_cycle;
  int   host_ack_cycle;
  int   repeated;             // writes acknowledged only after a long core reset
  int   host_reg_cycles;
  event host_req_event;

  // BENCH INITIAL STATE
  function automatic void init_bench();
    errors = 0;
    first_error = "";
    cycle = 0;
    reg_cycle = 0;
    max_cycles = 300000;
    reg_shift_ns = 0.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ing_tdata = '0;
    ing_tuser = '0;
    ing_tlast = 1'b0;
    ing_tvalid = 1'b0;
    crd_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ptx_in_data = '0;
    ptx_in_side = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (egr_tready[n])
      egr_tready[n] = 1'b0;
    foreach (senders[s])
      senders[s] = new(s);
    tracker = new();
    run_uid = 1;
    pass_uid = 1;
    next_sender = 0;
    resend_timeout = 2000;
    drop_permille = 0;
    duplicate_permille = 0;
    delay_permille = 0;
    corrupt_permille = 0;
    credit_permille = 1000;
    foreach (egress_permille[n])
      egress_permille[n] = 1000;
    accepted_beats = 0;
    accepted_records = 0;
    ready_low_cycles = 0;
    credit_wait_cycles = 0;
    ack_wait_cycles = 0;
    last_ingress_cycle = 0;
    last_credit_cycle = 0;
    log_accepts = 0;
    latency_run = null;
    latency_lane = -1;
    rst_seen = 1'b0;
    reg_rst_seen = 1'b0;
    core_in_reset = 1;
    left_reset_once = 0;
    // Both reset pins are low from time 0, which is the first sampled edge of each clock
    core_fall_edge = 1;
    core_rise_edge = -1;
    core_rise_time = 0.0;
    core_fall_reg_edge = 1;
    last_core_fall_reg_edge = 1;
    core_leave_time = 0.0;
    reg_quiet_time = 0.0;
    reg_fall_edge = 1;
    reg_rise_edge = -1;
    ptx_history = 0;
    crd_hold = 0;
    crd_previous = '0;
    foreach (egr_hold[n]) begin
      egr_hold[n] = 0;
      egr_previous_data[n] = '0;
      egr_previous_last[n] = 1'b0;
    end
    host_busy = 0;
    host_req_cycle = 0;
    host_done_cycle = 0;
    host_ack_time = 0.0;
    host_reg_cycles = 0;
    repeated = 0;
    resends = 0;
    corrupted = 0;
    reset_model();
  endfunction

  // Everything on clk forgets its state, as the core does
  function automatic void reset_model();
    foreach (senders[s]) begin
      senders[s].reset();
      hold_below[s] = 0;
    end
    tracker.reset();
    abort_open = -1;
    abort_pass_uid = -1;
    frame_undecided = 0;
    undecided = 0;
    in_flight.delete();
    bus_tx = null;
    bus_beat = 0;
    ing_fire = 0;
    ing_enable = 1;
    sender_turn = 0;
    resend_turn = 0;
    window_free = -1;
    for (int n = 0; n < LANES; n++) begin
      passes[n].delete();
      lane_records[n] = 0;
      passes_programmed[n] = 0;
      last_pass_end[n] = -1;
      ended_runs[n].delete();
      next_run_number[n] = 0;
      for (int r = 0; r < 128; r++)
        run_on_way[n][r] = 0;
    end
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    clk = 1'b0;
    rng_state = 64'h9E37_79B9_7F4A_7C15;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -100;
    init_bench();
    bench_ready = 1'b1;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(DRIVE_NS);
      drive();
      #(high_ns - DRIVE_NS);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // reg_clk starts at an odd offset, and a test may step its phase
  initial begin
    reg_clk = 1'b0;
    #(3.217);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0 + reg_shift_ns);
      reg_shift_ns = 0.0;
    end
  end

  // SAMPLING AT THE CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    clk_edge_time = $realtime;
    sample_reset();
    sample_ptx();
    sample_ingress();
    sample_credits();
    sample_egress();
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    sample_reg_reset();
  end

  // Four-phase order: reg_ack rises only on a request that is still high
  bit ack_watch = 1'b0;
  int ack_rises;
  always @(posedge reg_ack)
    if (ack_watch) begin
      ack_rises++;
      if (reg_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
    end

  // PORT TRACE
  bit port_trace;
  initial port_trace = $test$plusargs("port_trace");
  always @(posedge clk)
    if (port_trace)
      $display("PORTS %0t ing_tready %h crd_valid %h crd_data %h reg_ack %h reg_rdata %h egr0_tvalid %h egr0_tlast %h egr0_tdata %h egr1_tvalid %h egr1_tlast %h egr1_tdata %h egr2_tvalid %h egr2_tlast %h egr2_tdata %h egr3_tvalid %h egr3_tlast %h egr3_tdata %h ptx_out_side %h ptx_out_data %h scan_out %h",
               $realtime, ing_tready, crd_valid, crd_data, reg_ack, reg_rdata, egr_tvalid[0], egr_tlast[0], egr_tdata[0], egr_tvalid[1], egr_tlast[1], egr_tdata[1],
               egr_tvalid[2], egr_tlast[2], egr_tdata[2], egr_tvalid[3], egr_tlast[3], egr_tdata[3], ptx_out_side, ptx_out_data, scan_out);

  function automatic void sample_reset();
    bit quiet;
    if (rst_n !== rst_seen) begin
      if (!rst_n) begin
        core_fall_edge = cycle;
        core_in_reset = 1;
        reset_model();
      end else begin
        core_rise_edge = cycle;
      end
      rst_seen = rst_n;
    end

    // Ports are quiet from 5 cycles after the fall until the core leaves reset
    quiet = core_in_reset && cycle >= core_fall_edge + 5 &&
            (!rst_n || cycle <= core_rise_edge + (test_mode ? 0 : 3));
    if (quiet) begin
      if (ing_tready)
        fail("ing_tready high while the core is in reset");
      if (crd_valid)
        fail("crd_valid high while the core is in reset");
      for (int n = 0; n < LANES; n++)
        if (egr_tvalid[n])
          fail($sformatf("egr%0d_tvalid high while the core is in reset", n));
    end

    if (core_in_reset && rst_n && cycle > core_rise_edge) begin
      if (ing_tready) begin
        if (!test_mode && cycle - core_rise_edge < 5)
          fail($sformatf("core left reset %0d cycles after rst_n rose", cycle - core_rise_edge - 1));
        core_in_reset = 0;
        left_reset_once = 1;
        core_leave_time = $realtime;
        core_leave_cycle = cycle;
      end else if (cycle - core_rise_edge > 10) begin
        fail("ing_tready still low 10 cycles after rst_n rose");
        core_in_reset = 0;
        left_reset_once = 1;
      end
    end

    if (left_reset_once && !core_in_reset) begin
      if ($isunknown({ing_tready, crd_valid, egr_tvalid[0], egr_tvalid[1], egr_tvalid[2], egr_tvalid[3]}))
        fail("control output unknown after reset");
      if ($isunknown({egr_tlast[0], egr_tlast[1], egr_tlast[2], egr_tlast[3], ptx_out_side}))
        fail("egress last or pass-through sideband unknown after reset");
    end
  endfunction

  function automatic void sample_reg_reset();
    if (reg_rst_n !== reg_rst_seen) begin
      if (!reg_rst_n)
        reg_fall_edge = reg_cycle;
      else
        reg_rise_edge = reg_cycle;
      reg_rst_seen = reg_rst_n;
    end
    if (reg_cycle >= reg_fall_edge + 3 && (!reg_rst_n || reg_cycle <= reg_rise_edge + 1) && reg_ack === 1'b1)
      fail("reg_ack high while the register port is in reset");

    // A core reset also quiets reg_ack, counted in reg_clk cycles
    if (!rst_n) begin
      if (core_fall_reg_edge < 0) begin
        core_fall_reg_edge = reg_cycle;
        last_core_fall_reg_edge = reg_cycle;
      end
    end else if (core_fall_reg_edge >= 0 && $realtime > core_rise_time + 4.0 * period_ns) begin
      core_fall_reg_edge = -1;
    end
    if (reg_cycle == last_core_fall_reg_edge + 5)
      reg_quiet_time = $realtime;
    if (core_fall_reg_edge >= 0 && reg_cycle >= core_fall_reg_edge + 5 &&
        (!rst_n || $realtime <= core_rise_time + 4.0 * period_ns) && reg_ack === 1'b1)
      fail("reg_ack high while the core is in reset");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata unknown while reg_ack is high");
    if (reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  endfunction

  // PASS-THROUGH BUS
  function automatic void sample_ptx();
    if (ptx_history >= 2 && {ptx_out_data, ptx_out_side} !== ptx_delay[1])
      fail("pass-through output is not the input of two cycles earlier");
    ptx_delay[1] = ptx_delay[0];
    ptx_delay[0] = {ptx_in_data, ptx_in_side};
    if (ptx_history < 2)
      ptx_history++;
  endfunction

  // INGRESS MONITOR
  function automatic void sample_ingress();
    beat_result_t result;
    bit on_way;
    srm_fragment frag = null;
    ing_fire = ing_tvalid && ing_tready;
    if (ing_tvalid && !ing_tready)
      ready_low_cycles++;
    else if (!ing_tvalid && !core_in_reset)
      count_idle_cause();
    if (trace && cycle >= trace_from && cycle < trace_from + 64)
      $display("trace %0d: ing_tvalid %0d ing_tready %0d ing_tlast %0d bus beat %0d", cycle,
               ing_tvalid, ing_tready, ing_tlast, bus_beat);
    if (!ing_fire || core_in_reset)
      return;
    last_ingress_cycle = cycle;
    on_way = run_on_way[header_lane(ing_tuser)][header_run(ing_tuser)];
    result = tracker.beat(ing_tuser, ing_tlast, on_way, window_free == 0);

    // A header of the lane's running pass that meets its abort is accepted before the abort and
    // null after it, and the bench does not know the cycle in which the write is performed
    if (result.header)
      frame_undecided = abort_open == header_lane(ing_tuser) && on_way;
    if (result.frame_end && result.passed && result.decision == DECIDE_ACCEPT && frame_undecided) begin
      tracker.fragments--;
      undecided++;
    end
    if (trace && result.header)
      $display("trace %0d: header sender %0d seq %0d lane %0d run %0d count %0d eor %0d: %s", cycle,
               header_sender(ing_tuser), header_seq(ing_tuser), header_lane(ing_tuser), header_run(ing_tuser),
               header_count(ing_tuser), ing_tuser[36], result.decision.name());
    if (trace && !result.header)
      $display("trace %0d: beat %0d tlast %0d", cycle, result.beats - 1, ing_tlast);
    if (trace && result.frame_end)
      $display("trace %0d: frame of %0d beats %s, %0d released", cycle, result.beats,
               result.passed ? "passed" : "not kept", result.released);
    if (window_free >= 0 && result.decision == DECIDE_ACCEPT) begin
      if (result.header)
        window_free--;
      if (result.frame_end && !result.passed)
        window_free++;
    end
    if (result.frame_end && result.passed && result.decision == DECIDE_ACCEPT) begin
      accepted_beats += longint'(result.beats);
      accepted_records += longint'(header_count(result.fields));
      if (bus_tx != null)
        frag = bus_tx.frag;
      if (frag != null) begin
        if (log_accepts) begin
          accept_cycle_log.push_back(cycle);
          accept_beats_log.push_back(result.beats);
          accept_pass_log.push_back(frag.run.pass_uid);
        end
        if (frag.run == latency_run && frag.index == 0)
          latency_last_cycle = cycle;
      end
    end
  endfunction

  function automatic void count_idle_cause();
    bit credits_held = 0;
    foreach (senders[s])
      if (!senders[s].paused)
        for (int i = 0; i < senders[s].runs.size(); i++)
          if (senders[s].runs[i].has_new())
            credits_held = 1;
    if (credits_held)
      ack_wait_cycles++;
    else
      credit_wait_cycles++;
  endfunction

  // CREDIT RETURN MONITOR
  // Credits that senders hold for runs on a way of a lane. The pass under abort and aborted runs
  // are left out, because the block returns their credits before the senders drop or spend them.
  function automatic int lane_held(int lane);
    int held = 0;
    foreach (senders[s])
      foreach (senders[s].runs[i])
        if (senders[s].runs[i].lane == lane && senders[s].runs[i].pass_uid != abort_pass_uid &&
            run_on_way[lane][senders[s].runs[i].number])
          held += senders[s].runs[i].credits;
    return held;
  endfunction

  function automatic void sample_credits();
    credit_word_t word;
    if (crd_hold && !(crd_valid === 1'b1 && crd_data === crd_previous))
      fail("credit word changed or withdrawn before crd_ready");
    crd_hold = crd_valid && !crd_ready && !core_in_reset;
    crd_previous = crd_data;
    if (!(crd_valid && crd_ready) || core_in_reset)
      return;
    last_credit_cycle = cycle;
    word = decode_credit(crd_data);
    if (trace)
      $display("trace %0d: credit word %08h %s sender %0d lane %0d run %0d count %0d seq %0d", cycle, crd_data,
               word.kind.name(), word.sender, word.lane, word.run, word.count, word.seq);
    case (word.kind)
      WORD_GRANT: begin
        int held;
        if (log_accepts) begin
          grant_cycle_log.push_back(cycle);
          grant_count_log.push_back(word.count);
        end
        if (senders[word.sender].known.exists(word.lane * 128 + word.run)) begin
          int uid = senders[word.sender].known[word.lane * 128 + word.run].uid;
          if (!first_grant.exists(uid))
            first_grant[uid] = cycle;
        end
        if (!senders[word.sender].grant(word.lane, word.run, word.count))
          fail($sformatf("grant of %0d to sender %0d for lane %0d run %0d, which it was never given",
                         word.count, word.sender, word.lane, word.run));
        held = lane_held(word.lane);
        if (held > POOL_CREDITS)
          fail($sformatf("senders hold %0d credits of lane %0d", held, word.lane));
      end
      WORD_ACK: begin
        int ack;
        int previous = senders[word.sender].last_ack;
        if (log_accepts)
          ack_cycle_log.push_back(cycle);
        if (previous >= 0 && word.seq == (previous & 32'hFFFF)) begin
          fail($sformatf("sender %0d acknowledged again at sequence %0d", word.sender, previous));
        end else begin
          ack = senders[word.sender].acknowledge(word.seq);
          if (ack == -2)
            fail($sformatf("sender %0d acknowledged at sequence %0d, beyond the %0d sent",
                           word.sender, word.seq, senders[word.sender].next_seq));
          else if (ack >= tracker.expected[word.sender])
            fail($sformatf("sender %0d acknowledged through %0d before sequence %0d was released",
                           word.sender, ack, ack));
        end
      end
      default:
        fail($sformatf("malformed credit return word %08h", crd_data));
    endcase
  endfunction

  // EGRESS MONITOR
  function automatic void sample_egress();
    for (int n = 0; n < LANES; n++) begin
      if (egr_hold[n] && !(egr_tvalid[n] === 1'b1 && egr_tdata[n] === egr_previous_data[n] &&
                           egr_tlast[n] === egr_previous_last[n]))
        fail($sformatf("egr%0d record changed or withdrawn before egr%0d_tready", n, n));
      egr_hold[n] = egr_tvalid[n] && !egr_tready[n] && !core_in_reset;
      egr_previous_data[n] = egr_tdata[n];
      egr_previous_last[n] = egr_tlast[n];
      if (latency_run != null && n == latency_lane && egr_tvalid[n] && latency_valid_cycle < 0)
        latency_valid_cycle = cycle;
      if (egr_tvalid[n] && egr_tready[n] && !core_in_reset)
        check_record(n, egr_tdata[n], egr_tlast[n]);
    end
  endfunction

  function automatic void check_record(int n, logic [127:0] data, logic last);
    srm_pass pass;
    bit expect_last;
    lane_records[n]++;
    if (passes[n].size() == 0) begin
      fail($sformatf("egr%0d record %032h with no pass expected", n, data));
      return;
    end
    pass = passes[n][0];
    if (pass.emitted >= pass.expected_size()) begin
      fail($sformatf("egr%0d record %032h beyond the end of pass %0d", n, data, pass.uid));
      return;
    end
    if (data !== pass.order[pass.emitted])
      fail($sformatf("egr%0d pass %0d record %0d is %032h, expected %032h",
                     n, pass.uid, pass.emitted, data, pass.order[pass.emitted]));
    expect_last = (pass.emitted == pass.expected_size() - 1);
    if (last && !expect_last && pass.abort_any)
      expect_last = 1;
    if (last !== expect_last)
      fail($sformatf("egr%0d pass %0d record %0d has tlast %0d, expected %0d",
                     n, pass.uid, pass.emitted, last, expect_last));
    if (pass.emitted == 0) begin
      pass.first_cycle = cycle;
      if (last_pass_end[n] >= 0) begin
        gap_lane_log.push_back(n);
        gap_cycles_log.push_back(cycle - last_pass_end[n]);
        gap_ahead_log.push_back(pass.armed_cycle >= 0 && pass.armed_cycle < last_pass_end[n]);
      end
    end
    pass.last_cycle = cycle;
    pass.emitted++;
    if (last || pass.emitted >= pass.expected_size()) begin
      if (trace)
        $display("trace %0d: lane %0d pass %0d ended after %0d records", cycle, n, pass.uid, pass.emitted);
      if (pass.emitted == pass.order.size())
        for (int w = 0; w < WAYS; w++)
          if (pass.way_run[w] != null)
            ended_runs[n].push_back(pass.way_run[w]);
      passes[n].pop_front();
      last_pass_end[n] = cycle;
    end
  endfunction

  // DRIVE SHORTLY AFTER THE CLOCK EDGE
  function automatic void drive();
    drive_ingress();
    crd_ready = chance(credit_permille);
    for (int n = 0; n < LANES; n++)
      egr_tready[n] = chance(egress_permille[n]);
    ptx_in_data = {rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64()};
    ptx_in_side = 24'(rand64());
  endfunction

  // Record slots past the count, and every slot of a forged frame, carry noise.
  // This stays a function with early returns because Verilator evaluates both arms of an
  // if-else assignment here, which would dereference a null fragment.
  function automatic logic [127:0] beat_record(srm_fragment frag, int index);
    if (frag != null)
      if (index < frag.count())
        return frag.record_at(index);
    return {rand64(), rand64()};
  endfunction

  function automatic void drive_ingress();
    if (ing_fire && bus_tx != null) begin
      bus_beat++;
      if (bus_beat >= bus_tx.beats)
        bus_tx = null;
    end
    ing_fire = 0;
    if (bus_tx == null) begin
      bus_tx = next_transmission();
      bus_beat = 0;
    end
    if (bus_tx == null) begin
      ing_tvalid = 1'b0;
      ing_tlast = 1'b0;
      return;
    end
    for (int i = 0; i < 4; i++)
      ing_tdata[128*i +: 128] = beat_record(bus_tx.frag, 4 * bus_beat + i);
    ing_tuser = (bus_beat == 0) ? bus_tx.fields : 37'(rand64());
    ing_tlast = (bus_beat == bus_tx.tlast_beat);
    ing_tvalid = 1'b1;
  endfunction

  // TRANSPORT
  function automatic srm_transmission next_transmission();
    srm_fragment frag;
    if (!ing_enable || core_in_reset && !rst_n)
      return null;
    foreach (in_flight[i])
      if (!in_flight[i].hold && in_flight[i].ready <= cycle) begin
        srm_transmission tx = in_flight[i];
        in_flight.delete(i);
        return tx;
      end
    for (int k = 0; k < SENDERS; k++) begin
      int s = (resend_turn + k) % SENDERS;
      frag = senders[s].resend_due(cycle, resend_timeout);
      if (frag != null) begin
        resend_turn = (s + 1) % SENDERS;
        resends++;
        return transport_fate(frag);
      end
    end
    for (int k = 0; k < SENDERS; k++) begin
      int s = (sender_turn + k) % SENDERS;
      if (senders[s].can_send_new()) begin
        frag = senders[s].send_new(cycle);
        sender_turn = (s + 1) % SENDERS;
        return transport_fate(frag);
      end
    end
    return null;
  endfunction

  // Constructor arguments go through locals: Verilator passes 0 for a function call there
  function automatic srm_transmission transport_fate(srm_fragment frag);
    int beats = beats_for(frag.count());
    srm_transmission tx = new(frag, frag.header(), beats, cycle);
    if (frag.seq < hold_below[frag.run.sender]) begin
      tx.hold = 1;
      in_flight.push_back(tx);
      return null;
    end
    if (chance(drop_permille))
      return null;
    if (chance(delay_permille)) begin
      tx.ready = cycle + 4 + rand_below(80);
      in_flight.push_back(tx);
      return null;
    end
    if (chance(duplicate_permille))
      in_flight.push_back(tx.copy(cycle + 1 + rand_below(40)));
    if (chance(corrupt_permille))
      corrupt(tx);
    return tx;
  endfunction

  // Short, long or without ing_tlast
  function automatic void corrupt(srm_transmission tx);
    int need = tx.beats;
    int choice = rand_below(3);
    corrupted++;
    if (choice == 0 && need >= 2) begin
      tx.beats = 1 + rand_below(need - 1);
      tx.tlast_beat = tx.beats - 1;
    end else if (choice <= 1) begin
      tx.beats = need + 1 + rand_below(2);
      tx.tlast_beat = tx.beats - 1;
    end else begin
      tx.tlast_beat = -1;
    end
  endfunction

  function automatic void forge(int sender, int seq, int lane, int run, int count, int beats, bit with_tlast);
    logic [36:0] fields = make_header(sender, seq, lane, run, count, 0);
    srm_transmission tx = new(null, fields, beats, cycle);
    if (!with_tlast)
      tx.tlast_beat = -1;
    in_flight.push_back(tx);
  endfunction

  function automatic void release_held();
    foreach (in_flight[i])
      if (in_flight[i].hold) begin
        in_flight[i].hold = 0;
        in_flight[i].ready = cycle;
      end
  endfunction

  // HOST REGISTER PORT
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    while (host_busy)
      @(posedge reg_clk);
    host_busy = 1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    host_req_cycle = cycle;
    ->host_req_event;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register request to %03h not acknowledged", addr));
    rdata = reg_rdata;
    host_ack_time = $realtime;
    host_ack_reg_cycle = reg_cycle;
    host_ack_cycle = cycle;
    host_reg_cycles = waited;
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_we = rand64() % 2 == 0;
    reg_addr = 12'(rand64());
    reg_wdata = 32'(rand64());
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request to %03h fell", addr));
    host_reg_cycles += waited;
    host_done_cycle = cycle;
    host_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'(rand64()), data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h (mask %08h)", name, addr, data, value, mask));
  endtask

  // TEST HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  function automatic logic [63:0] make_key(key_pattern_e pattern, logic [63:0] value);
    case (pattern)
      KEYS_EQUAL:   return value;
      KEYS_ONES:    return '1;
      KEYS_FEW: begin
        int pick = rand_below(4);
        return (pick == 3) ? '1 : 64'(pick);
      end
      KEYS_LOW:     return rand64() >> 2;
      KEYS_HIGH:    return rand64() | (64'h1 << 63);
      KEYS_TO_ONES: return chance(300) ? '1 : rand64();
      default:      return rand64();
    endcase
  endfunction

  function automatic srm_run make_run(int lane, int number, int sender, int way, int records,
                                      key_pattern_e pattern, cut_e cut, int cut_size = 16,
                                      logic [63:0] value = 0);
    srm_run run = new(run_uid, lane, number, sender);
    logic [63:0] keys[$];
    run_uid++;
    run.way = way;
    for (int i = 0; i < records; i++)
      keys.push_back(make_key(pattern, value));
    keys.sort();
    foreach (keys[i])
      run.records.push_back(make_record(keys[i], run.uid, i));
    case (cut)
      CUT_FULL:  run.cut_fixed(16);
      CUT_FIXED: run.cut_fixed(cut_size);
      default: begin
        int left = records;
        while (left > 0) begin
          int n = 1 + rand_below(16);
          if (n > left)
            n = left;
          run.add_fragment(n);
          left -= n;
        end
      end
    endcase
    return run;
  endfunction

  // A run for the next free run number of the lane and the next sender in turn
  function automatic srm_run traffic_run(int lane, int way, int records, cut_e cut, key_pattern_e pattern = KEYS_RANDOM);
    srm_run run = make_run(lane, next_run_number[lane], next_sender, way, records, pattern, cut);
    next_run_number[lane] = (next_run_number[lane] + 1) % 128;
    next_sender = (next_sender + 1) % 48;
    return run;
  endfunction

  task automatic wait_not_armed(int lane);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(lane_reg(lane, LANE_STATUS), status);
      if (!status[1])
        return;
      wait_cycles(40);
    end
    fail($sformatf("lane %0d keeps its next pass armed", lane));
  endtask

  task automatic arm_pass(int lane);
    reg_write(lane_reg(lane, LANE_CTRL), CTRL_ARM);
    passes_programmed[lane]++;
  endtask

  // Give the runs to their senders, write WAY_NEXT and arm
  task automatic program_pass(int lane, srm_run runs[$], bit arm = 1, bit wait_armed = 1,
                              output srm_pass pass);
    pass = new(pass_uid, lane);
    pass_uid++;
    if (wait_armed)
      wait_not_armed(lane);
    foreach (runs[i])
      for (int k = ended_runs[lane].size() - 1; k >= 0; k--)
        if (ended_runs[lane][k].number == runs[i].number)
          ended_runs[lane].delete(k);
    foreach (runs[i]) begin
      pass.way_run[runs[i].way] = runs[i];
      runs[i].pass_uid = pass.uid;
      senders[runs[i].sender].add_run(runs[i]);
      run_on_way[lane][runs[i].number] = 1;
    end
    pass.predict();
    foreach (runs[i]) begin
      reg_write(lane_reg(lane, WAY_NEXT + runs[i].way), way_word(runs[i].sender, runs[i].number));
      way_written[runs[i].uid] = host_req_cycle;
    end
    if (pass.order.size() > 0)
      passes[lane].push_back(pass);
    if (arm) begin
      arm_pass(lane);
      pass.armed_cycle = cycle;
    end
  endtask

  task automatic start_pass(int lane, srm_run runs[$]);
    srm_pass pass;
    program_pass(lane, runs, 1, 1, pass);
  endtask

  function automatic bit traffic_done();
    for (int n = 0; n < LANES; n++)
      if (passes[n].size() > 0)
        return 0;
    foreach (senders[s])
      if (senders[s].runs.size() > 0 || senders[s].outstanding.size() > 0)
        return 0;
    foreach (in_flight[i])
      if (!in_flight[i].hold)
        return 0;
    return bus_tx == null;
  endfunction

  function automatic void report_progress();
    $display("  ingress: tvalid %0d tready %0d, beat %0d of the frame on the bus, last beat taken at cycle %0d",
             ing_tvalid, ing_tready, bus_beat, last_ingress_cycle);
    for (int n = 0; n < LANES; n++)
      if (passes[n].size() > 0)
        $display("  lane %0d: %0d passes left, pass %0d at record %0d of %0d", n, passes[n].size(),
                 passes[n][0].uid, passes[n][0].emitted, passes[n][0].expected_size());
    foreach (senders[s]) begin
      for (int i = 0; i < senders[s].runs.size(); i++) begin
        srm_run run = senders[s].runs[i];
        $display("  sender %0d lane %0d run %0d way %0d: sent %0d of %0d, acked %0d, credits %0d, stopped %0d",
                 s, run.lane, run.number, run.way, run.next_frag, run.fragments(), run.acked,
                 run.credits, run.stopped);
      end
      if (senders[s].outstanding.size() > 0)
        $display("  sender %0d: %0d outstanding from sequence %0d, last ack %0d", s,
                 senders[s].outstanding.size(), senders[s].outstanding[0].seq, senders[s].last_ack);
    end
  endfunction

  task automatic wait_traffic_done(int limit, string what);
    int start = cycle;
    while (!traffic_done() && cycle - start < limit)
      wait_cycles(16);
    if (!traffic_done()) begin
      fail($sformatf("%s did not complete within %0d cycles", what, limit));
      report_progress();
    end
  endtask

  // The sender gives up the run: nothing new is sent and its credits are dropped
  function automatic void stop_run(srm_run run);
    run.stopped = 1;
    run.credits = 0;
    run_on_way[run.lane][run.number] = 0;
    senders[run.sender].prune();
  endfunction

  task automatic settle_undecided();
    logic [31:0] accepted;
    logic [31:0] nulls;
    int extra;
    reg_read(REG_FRAGMENTS, accepted);
    reg_read(REG_NULL_FRAGMENTS, nulls);
    extra = int'(accepted - tracker.fragments);
    $display("fragments whose header met an abort: %0d, counted %0d as accepted", undecided, extra);
    if (extra < 0 || extra > int'(undecided) || nulls != tracker.null_fragments + undecided - extra) begin
      fail($sformatf("FRAGMENTS %0d and NULL_FRAGMENTS %0d do not split the %0d fragments that met an abort (model %0d and %0d)",
                     accepted, nulls, undecided, tracker.fragments, tracker.null_fragments));
    end else begin
      tracker.fragments += extra;
      tracker.null_fragments += undecided - extra;
    end
    undecided = 0;
  endtask

  task automatic check_counters();
    if (undecided > 0)
      settle_undecided();
    reg_expect(REG_FRAGMENTS, tracker.fragments, "FRAGMENTS");
    reg_expect(REG_NULL_FRAGMENTS, tracker.null_fragments, "NULL_FRAGMENTS");
    reg_expect(REG_DROP_DUPLICATE, tracker.drop_duplicate, "DROP_DUPLICATE");
    reg_expect(REG_DROP_WINDOW, tracker.drop_window, "DROP_WINDOW");
    reg_expect(REG_DROP_LENGTH, tracker.drop_length, "DROP_LENGTH");
    reg_expect(REG_DROP_FULL, tracker.drop_full, "DROP_FULL");
  endtask

  // With the traffic done, every register shows an idle block that has counted what the model did
  task automatic audit();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h80, "STATUS");
    for (int n = 0; n < LANES; n++)
      reg_expect(REG_POOL + 12'(n), POOL_CREDITS, $sformatf("POOL[%0d]", n));
    check_counters();
    for (int n = 0; n < LANES; n++) begin
      reg_expect(lane_reg(n, LANE_STATUS), LANE_STATUS_IDLE, $sformatf("lane %0d LANE_STATUS", n));
      reg_expect(lane_reg(n, PASS_COUNT), passes_programmed[n], $sformatf("lane %0d PASS_COUNT", n));
      reg_expect(lane_reg(n, RECORD_COUNT), lane_records[n], $sformatf("lane %0d RECORD_COUNT", n));
      reg_expect(lane_reg(n, STAGED_PAGES), 0, $sformatf("lane %0d STAGED_PAGES", n));
    end

    // The first and the latest run that ended whole in each lane. Bit 0 and the way field are
    // not compared, because the run has left its way.
    for (int n = 0; n < LANES; n++)
      for (int k = 0; k < ended_runs[n].size(); k += (ended_runs[n].size() > 1) ? ended_runs[n].size() - 1 : 1) begin
        srm_run run = ended_runs[n][k];
        int length = run.records.size();
        reg_write(lane_reg(n, RUN_SELECT), run.number);
        reg_expect(lane_reg(n, RUN_RECORDS), (length << 16) | length,
                   $sformatf("lane %0d RUN_RECORDS of run %0d", n, run.number));
        reg_expect(lane_reg(n, RUN_STATE), 32'h0A, $sformatf("lane %0d RUN_STATE of run %0d", n, run.number), 32'h0E);
      end
  endtask

  task automatic wait_lane_records(int lane, int count);
    int start = cycle;
    while (lane_records[lane] < count && cycle - start < 4000)
      wait_cycles(10);
    if (lane_records[lane] < count)
      fail($sformatf("lane %0d emitted %0d records, not %0d", lane, lane_records[lane], count));
  endtask

  // Every run of passes that ended whole, read back once no later use of its number is staged
  task automatic check_descriptors(int lane, srm_run runs[$]);
    foreach (runs[i]) begin
      int length = runs[i].records.size();
      reg_write(lane_reg(lane, RUN_SELECT), runs[i].number);
      reg_expect(lane_reg(lane, RUN_RECORDS), (length << 16) | length,
                 $sformatf("lane %0d RUN_RECORDS of run %0d", lane, runs[i].number));
      reg_expect(lane_reg(lane, RUN_STATE), 32'h0A, $sformatf("lane %0d RUN_STATE of run %0d", lane, runs[i].number),
                 32'h0E);
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(RESET_OFFSET_NS);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(RESET_OFFSET_NS);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int start = cycle;
    wait_cycles(2);
    while (core_in_reset && cycle - start < 100)
      @(posedge clk);
  endtask

  // Index after the n-th record (1-based) of a run in the pass order
  function automatic int prefix_through(srm_pass pass, srm_run run, int n);
    int seen = 0;
    foreach (pass.order[i])
      if (record_uid(pass.order[i]) == run.uid) begin
        seen++;
        if (seen == n)
          return i + 1;
      end
    return -1;
  endfunction

  function automatic int records_of(srm_pass pass, srm_run run, int first_records);
    int seen = 0;
    for (int i = 0; i < first_records; i++)
      if (record_uid(pass.order[i]) == run.uid)
        seen++;
    return seen;
  endfunction

  // Poll LANE_STATUS until the running pass stalls on an empty way
  task automatic wait_stalled(int lane);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(lane_reg(lane, LANE_STATUS), status);
      if (status[2:0] == 3'b101 || (status[2] && status[0]))
        return;
      wait_cycles(20);
    end
    fail($sformatf("lane %0d pass does not stall on its empty way (LANE_STATUS %08h)", lane, status));
  endtask

  function automatic real rate_per_ns(longint count, int cycles);
    return count / (cycles * period_ns);
  endfunction

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int t0;
    int t1;
    int window = 12000;
    longint egress0;
    longint egress1;
    longint beats0;
    longint beats1;
    longint records0;
    longint records1;
    logic [31:0] start_pages[LANES];
    logic [31:0] end_pages[LANES];
    int lane_start[LANES];
    int ready_low0;
    int credit_wait0;
    int ack_wait0;
    srm_pass pass;
    real egress_rate;
    real ingress_rate;
    int balance;

    for (int n = 0; n < LANES; n++) begin
      srm_run runs[$];
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 16 * w + n + 1, ((n * WAYS + w) * 5 + 3) % SENDERS, w, 2816 * 8 / WAYS,
                                KEYS_RANDOM, CUT_FULL));
      program_pass(n, runs, 0, 0, pass);
    end
    for (int n = 0; n < LANES; n++)
      arm_pass(n);

    // Let staging fill, then measure
    for (int n = 0; n < LANES; n++)
      while (lane_records[n] == 0 && cycle < 20000)
        wait_cycles(10);
    wait_cycles(2500);
    for (int n = 0; n < LANES; n++)
      reg_read(lane_reg(n, STAGED_PAGES), start_pages[n]);
    t0 = cycle;
    foreach (lane_start[n])
      lane_start[n] = lane_records[n];
    egress0 = longint'(lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3]);
    beats0 = accepted_beats;
    records0 = accepted_records;
    ready_low0 = ready_low_cycles;
    credit_wait0 = credit_wait_cycles;
    ack_wait0 = ack_wait_cycles;
    wait_cycles(window);
    t1 = cycle;
    egress1 = longint'(lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3]);
    beats1 = accepted_beats;
    records1 = accepted_records;
    for (int n = 0; n < LANES; n++)
      reg_read(lane_reg(n, STAGED_PAGES), end_pages[n]);
    for (int n = 0; n < LANES; n++)
      for (int w = 0; w < WAYS; w++)
        reg_expect(lane_reg(n, WAY_CURRENT + w), way_word(((n * WAYS + w) * 5 + 3) % SENDERS, 16 * w + n + 1),
                   $sformatf("lane %0d WAY_CURRENT[%0d] while running", n, w));

    egress_rate = rate_per_ns(egress1 - egress0, t1 - t0);
    ingress_rate = rate_per_ns((beats1 - beats0) * 512, t1 - t0);
    balance = int'((records1 - records0) - (egress1 - egress0));
    $display("workload window: cycles %0d to %0d, %0d records out, %0d beats in, %0d records in",
             t0, t1, egress1 - egress0, beats1 - beats0, records1 - records0);
    for (int n = 0; n < LANES; n++)
      $display("staging occupancy lane %0d: %0d pages at start, %0d at end", n, start_pages[n], end_pages[n]);
    $display("records held in the block changed by %0d over the window", balance);
    $display("ingress in the window: %0d cycles with ing_tready low, %0d idle without credits, %0d idle waiting for acknowledgements",
             ready_low_cycles - ready_low0, credit_wait_cycles - credit_wait0, ack_wait_cycles - ack_wait0);
    $display("FIGURE egress_grecords_per_s %0.4f", egress_rate);
    $display("FIGURE ingress_gbps %0.2f", ingress_rate);

    // Flat means within one way's page share in every lane, and within four shares of records in all
    for (int n = 0; n < LANES; n++)
      if (int'(end_pages[n]) - int'(start_pages[n]) > PAGE_SHARE ||
          int'(start_pages[n]) - int'(end_pages[n]) > PAGE_SHARE)
        fail($sformatf("lane %0d staging occupancy moved from %0d to %0d pages", n, start_pages[n], end_pages[n]));
    if (balance > LANES * PAGE_SHARE * 16 || balance < -LANES * PAGE_SHARE * 16)
      fail($sformatf("records held in the block changed by %0d over the window", balance));
    for (int n = 0; n < LANES; n++) begin
      if (lane_records[n] == lane_start[n])
        fail($sformatf("lane %0d emitted nothing in the measurement window", n));
      if (passes[n].size() == 0)
        fail($sformatf("lane %0d ran out of records before the end of the window", n));
    end
  endtask

  // TEST: ELIGIBLE LATENCY
  task automatic test_latency();
    int worst = -1000;
    for (int n = 0; n < LANES; n++) begin
      srm_run runs[$];
      srm_run run = make_run(n, 5 + n, 10 + n, (2 * n + 1) % WAYS, 48, KEYS_RANDOM, CUT_FULL);
      int latency;
      int start;
      run.send_limit = 0;
      runs.push_back(run);
      start_pass(n, runs);
      wait_stalled(n);
      start = cycle;
      while (run.credits == 0 && cycle - start < 2000)
        wait_cycles(1);
      if (run.credits == 0)
        fail($sformatf("lane %0d run %0d got no credit", n, run.number));
      latency_lane = n;
      latency_last_cycle = -1;
      latency_valid_cycle = -1;
      latency_run = run;
      run.send_limit = 1;
      start = cycle;
      while (latency_valid_cycle < 0 && cycle - start < 1000)
        wait_cycles(1);
      latency_run = null;
      if (latency_valid_cycle < 0 || latency_last_cycle < 0) begin
        fail($sformatf("lane %0d: first record of the fragment not seen", n));
      end else begin
        latency = latency_valid_cycle - latency_last_cycle - 1 - EGRESS_DELAY;
        $display("lane %0d way %0d: last beat at cycle %0d, egr%0d_tvalid at cycle %0d, eligible latency %0d",
                 n, run.way, latency_last_cycle, n, latency_valid_cycle, latency);
        if (latency > worst)
          worst = latency;
      end
      run.send_limit = 1 << 30;
      wait_traffic_done(4000, "latency pass");
    end
    $display("FIGURE eligible_latency_cycles %0d", worst);
    if (worst > 11)
      fail($sformatf("eligible latency %0d cycles is over 11", worst));
    audit();
  endtask

  // TEST: TIE-HEAVY KEYS
  task automatic test_ties();
    srm_run runs[$];
    srm_run single;
    int t0;
    int count0;
    real rate;
    int lengths[WAYS] = '{40, 8, 64, 1, 33, 16};

    // One supplying way at full rate, so credits must not limit it
    single = make_run(2, 3, 33, 3, 1600, KEYS_RANDOM, CUT_FULL);
    runs.push_back(single);
    start_pass(2, runs);
    while (lane_records[2] < 300 && cycle < 20000)
      wait_cycles(1);
    t0 = cycle;
    count0 = lane_records[2];
    wait_cycles(1000);
    rate = (lane_records[2] - count0) / real'(cycle - t0);
    $display("FIGURE single_way_records_per_cycle %0.3f", rate);
    if (rate < 0.99)
      fail($sformatf("one supplying way gives %0.3f records per cycle", rate));
    wait_traffic_done(4000, "single way pass");

    // Lane 0: equal keys on every way, ways that end early
    runs.delete();
    for (int w = 0; w < WAYS; w++)
      runs.push_back(make_run(0, 20 + w, w, w, lengths[w], KEYS_EQUAL, CUT_RANDOM, 16, 64'h0123_4567_89AB_CDEF));
    start_pass(0, runs);

    // Lane 1: one sender with three runs, equal keys, shares fill behind way 0
    runs.delete();
    for (int w = 0; w < 3; w++)
      runs.push_back(make_run(1, 40 + w, 9, w, 200, KEYS_EQUAL, CUT_FULL, 16, 64'h7));
    runs.push_back(make_run(1, 45, 12, 5, 30, KEYS_EQUAL, CUT_RANDOM, 16, 64'h7));
    start_pass(1, runs);

    // Lane 2: few distinct keys, all-ones among them
    runs.delete();
    for (int w = 0; w < WAYS; w++)
      runs.push_back(make_run(2, 60 + w, 16 + w, w, 60, KEYS_FEW, CUT_RANDOM));
    start_pass(2, runs);

    // Lane 3: all-ones keys against ways that have ended
    runs.delete();
    runs.push_back(make_run(3, 80, 24, 0, 48, KEYS_ONES, CUT_RANDOM));
    runs.push_back(make_run(3, 81, 25, 1, 5, KEYS_LOW, CUT_FULL));
    runs.push_back(make_run(3, 82, 26, 2, 20, KEYS_ONES, CUT_FULL));
    runs.push_back(make_run(3, 83, 27, 3, 1, KEYS_ONES, CUT_FULL));
    runs.push_back(make_run(3, 84, 28, 4, 40, KEYS_TO_ONES, CUT_RANDOM));
    runs.push_back(make_run(3, 87, 30, WAYS - 1, 33, KEYS_ONES, CUT_RANDOM));
    start_pass(3, runs);

    wait_traffic_done(20000, "tie passes");
    audit();
  endtask

  // TEST: FRAGMENT LENGTHS
  task automatic test_lengths();
    int uids[3];
    string names[3] = '{"one_beat", "three_beat", "mixed"};
    cut_e cuts[3] = '{CUT_FIXED, CUT_FIXED, CUT_RANDOM};
    int sizes[3] = '{4, 12, 16};
    int records[3] = '{80, 96, 80};

    log_accepts = 1;
    credit_permille = 950;
    for (int p = 0; p < 3; p++) begin
      // The phase's senders wait until all four lanes are programmed, so that its passes run
      // together: programming one lane takes seven register writes of about 72 cycles each.
      for (int n = 0; n < LANES; n++)
        for (int w = 0; w < WAYS; w++)
          senders[(32 * p + 8 * n + w) % SENDERS].paused = 1;
      for (int n = 0; n < LANES; n++) begin
        srm_run runs[$];
        srm_pass pass;
        for (int w = 0; w < WAYS; w++)
          runs.push_back(make_run(n, 8 * p + w, (32 * p + 8 * n + w) % SENDERS, w, records[p] * 8 / WAYS,
                                  KEYS_RANDOM, cuts[p], sizes[p]));
        program_pass(n, runs, 1, p > 0, pass);
        uids[p] = pass.uid - n;   // pass uids of one phase are consecutive over the lanes
      end
      for (int n = 0; n < LANES; n++)
        for (int w = 0; w < WAYS; w++)
          senders[(32 * p + 8 * n + w) % SENDERS].paused = 0;
    end
    wait_traffic_done(30000, "length passes");

    // Accepted beats of each phase in a window inside its own stream
    for (int p = 0; p < 3; p++) begin
      int first = -1;
      int last = -1;
      int beats = 0;
      int window = 400;
      int grant_words = 0;
      int granted = 0;
      int ack_words = 0;
      real rate;
      foreach (accept_cycle_log[i])
        if (accept_pass_log[i] >= uids[p] && accept_pass_log[i] < uids[p] + LANES) begin
          if (first < 0)
            first = accept_cycle_log[i];
          last = accept_cycle_log[i];
        end
      foreach (accept_cycle_log[i])
        if (accept_cycle_log[i] >= first + 100 && accept_cycle_log[i] < first + 100 + window)
          beats += accept_beats_log[i];
      rate = rate_per_ns(beats * 512, window);
      foreach (grant_cycle_log[i])
        if (grant_cycle_log[i] >= first + 100 && grant_cycle_log[i] < first + 100 + window) begin
          grant_words++;
          granted += grant_count_log[i];
        end
      foreach (ack_cycle_log[i])
        if (ack_cycle_log[i] >= first + 100 && ack_cycle_log[i] < first + 100 + window)
          ack_words++;
      $display("%s fragments: accepted from cycle %0d to %0d, %0d beats in the window", names[p], first, last, beats);
      $display("%s window: %0d grant words for %0d credits, %0d acknowledgements", names[p], grant_words, granted, ack_words);
      $display("FIGURE ingress_gbps_%s %0.2f", names[p], rate);
      if (p < 2) begin
        if (last < first + 100 + window)
          fail($sformatf("%s stream shorter than its measurement window", names[p]));
        if (rate < 400.0)
          fail($sformatf("%s fragments accepted at %0.2f Gb/s, under 400", names[p], rate));
      end
    end
    log_accepts = 0;
    audit();
  endtask

  // Held null fragments of senders from 40 on, six each, with the first of each run kept back
  task automatic hold_nulls(input int count, inout int sender);
    int need = count;
    int first = sender;
    while (need > 0 && sender < 60) begin
      int held = (need > HELD_MAX) ? HELD_MAX : need;
      srm_run null_run = make_run(3, 100 + sender - 40, sender, -1, held + 1, KEYS_RANDOM, CUT_FIXED, 1);
      null_run.needs_credit = 0;
      hold_below[sender] = senders[sender].next_seq + 1;
      senders[sender].add_run(null_run);
      need -= held;
      sender++;
    end
    if (need > 0)
      fail($sformatf("%0d held null fragments left over", need));
    begin
      int start = cycle;
      bit sending = 1;
      while (sending && cycle - start < 5000) begin
        wait_cycles(10);
        sending = bus_tx != null;
        for (int s = first; s < sender; s++)
          if (senders[s].can_send_new())
            sending = 1;
      end
      wait_cycles(20);
    end
  endtask

  // TEST: ERRORS ON INGRESS
  task automatic test_errors();
    srm_run runs[$];
    srm_run null_run;
    int way_list[4] = '{1, 3, 4, 5};
    srm_run held_runs[$];
    srm_run breaker;
    srm_pass first_hungry[LANES];
    srm_pass hungry[LANES];
    srm_pass pass;
    logic [31:0] status;
    int held;
    int sender;
    int start;

    // A sender's first fragment after reset arrives at offset 6, ahead of its first six
    null_run = make_run(2, 98, 30, -1, SEND_AHEAD, KEYS_RANDOM, CUT_FIXED, 1);
    null_run.needs_credit = 0;
    hold_below[30] = SEND_AHEAD - 1;
    senders[30].add_run(null_run);
    start = cycle;
    while (senders[30].next_seq < SEND_AHEAD && cycle - start < 1000)
      wait_cycles(10);
    wait_cycles(40);
    check_counters();
    hold_below[30] = 0;
    release_held();
    while (!senders[30].idle() && cycle - start < 3000)
      wait_cycles(10);
    if (!senders[30].idle())
      fail("sender 30 is not acknowledged through its first seven fragments");
    check_counters();

    // Part A: reordering, duplicates, losses and bad beat counts with room in the window
    resend_timeout = 300;
    drop_permille = 30;
    duplicate_permille = 30;
    delay_permille = 50;
    corrupt_permille = 40;
    credit_permille = 850;
    for (int n = 0; n < 2; n++) begin
      runs.delete();
      for (int i = 0; i < 4; i++)
        runs.push_back(make_run(n, 10 + i, 4 * n + i, way_list[i], 96, KEYS_RANDOM, CUT_RANDOM));
      start_pass(n, runs);
    end

    // A fragment of a run on no way between two of the sender's own
    while (senders[2].next_seq < 2 && cycle < 20000)
      wait_cycles(1);
    null_run = make_run(2, 99, 2, -1, 3, KEYS_RANDOM, CUT_FULL);
    null_run.needs_credit = 0;
    senders[2].add_run(null_run);

    // Forged frames that the block must drop
    for (int i = 0; i < 24; i++) begin
      wait_cycles(40 + rand_below(40));
      case (i % 4)
        0: forge(50 + i % 8, 7 + rand_below(200), 0, 10, 16, 4, 1);
        1: forge(52, 32'h8000 + rand_below(100), 1, 11, 4, 1, 1);
        2: forge(rand_below(8), rand_below(65536), i % 4, 12, (i % 8 == 2) ? 0 : 17 + rand_below(15), 1 + rand_below(4), 1);
        default: begin
          sender = rand_below(8);
          if (tracker.expected[sender] > 2)
            forge(sender, tracker.expected[sender] - 1 - rand_below(2), 0, 13, 8, 2, 1);
        end
      endcase
    end
    wait_traffic_done(40000, "error passes");
    $display("part A: %0d resends, %0d corrupted frames", resends, corrupted);
    drop_permille = 0;
    duplicate_permille = 0;
    delay_permille = 0;
    corrupt_permille = 0;
    audit();

    // Part B: every credit of every lane spent on a fragment held behind a lost null fragment.
    // Hungry passes lend out every pool and are aborted with the next pass armed, so that the six
    // runs of a lane are credited together, round robin. The first hungry pass gives every run of
    // the second a stale credit, and the second leaves no run with more credits than its sender
    // can send behind the lost fragment (six).
    resend_timeout = 1000000;
    credit_permille = 1000;
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++) begin
        senders[40 + WAYS * n + w].paused = 1;
        runs.push_back(make_run(n, 20 + w, 40 + WAYS * n + w, w, 32, KEYS_RANDOM, CUT_RANDOM));
      end
      program_pass(n, runs, 1, 1, first_hungry[n]);
    end
    for (int n = 0; n < LANES; n++)
      check_lent_out(n, "to the first hungry pass");
    for (int n = 0; n < LANES; n++)
      program_hungry(n, 16 + WAYS * n, hungry[n]);
    for (int n = 0; n < LANES; n++) begin
      abort_hungry(n, first_hungry[n]);
      for (int w = 0; w < WAYS; w++) begin
        stop_run(first_hungry[n].way_run[w]);
        senders[40 + WAYS * n + w].paused = 0;
      end
    end
    for (int n = 0; n < LANES; n++)
      check_lent_out(n, "to the second hungry pass");
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 30 + w, 16 + WAYS * n + w, w, 16 * (HELD_MAX + 2), KEYS_RANDOM, CUT_FULL));
      program_pass(n, runs, 1, 1, pass);
      foreach (runs[i])
        held_runs.push_back(runs[i]);
    end
    for (int n = 0; n < LANES; n++)
      abort_hungry(n, hungry[n]);

    // Each sender spends one stale credit on a null fragment that the transport loses, then its
    // new run's credits on fragments held behind it
    for (int n = 0; n < LANES; n++)
      for (int w = 0; w < WAYS; w++) begin
        srm_run stale = hungry[n].way_run[w];
        srm_sender owner = senders[stale.sender];
        if (stale.credits == 0)
          fail($sformatf("sender %0d holds no credit of its aborted run", stale.sender));
        while (stale.frag_count.size() > 1) begin
          void'(stale.frag_count.pop_back());
          void'(stale.frag_first.pop_back());
        end
        foreach (owner.runs[i])
          if (owner.runs[i] == stale)
            owner.turn = i;
        hold_below[stale.sender] = owner.next_seq + 1;
        owner.paused = 0;
      end
    begin
      int fill_start = cycle;
      bit sending = 1;
      while (sending && cycle - fill_start < 5000) begin
        wait_cycles(10);
        sending = bus_tx != null;
        foreach (held_runs[i])
          if (senders[held_runs[i].sender].can_send_new())
            sending = 1;
      end
      wait_cycles(100);
    end
    held = 0;
    foreach (held_runs[i])
      held += held_runs[i].next_frag;
    $display("credited fragments held behind lost null fragments: %0d", held);
    if (held != SLOTS)
      fail($sformatf("senders sent %0d credited fragments behind their lost ones, not %0d", held, SLOTS));
    for (int n = 0; n < LANES; n++)
      reg_expect(REG_POOL + 12'(n), 0, $sformatf("POOL[%0d] with every credit spent", n));
    reg_expect(REG_STATUS, 32'h0, "STATUS with the window full");
    window_free = 0;

    // Null fragments, held and in order, are accepted without a slot
    sender = 40;
    hold_nulls(2 * HELD_MAX, sender);
    null_run = make_run(0, 120, sender, -1, 48, KEYS_RANDOM, CUT_FULL);
    null_run.needs_credit = 0;
    senders[sender].add_run(null_run);
    start = cycle;
    while (!null_run.finished() && cycle - start < 2000)
      wait_cycles(10);
    if (!null_run.finished())
      fail($sformatf("sender %0d not acknowledged through its null fragments with the window full", sender));
    check_counters();
    reg_expect(REG_STATUS, 32'h0, "STATUS with null fragments held in the full window");

    // A sender of a run on a way breaks its credits: one fragment more, which finds no free slot
    breaker = null;
    foreach (held_runs[i])
      if (breaker == null && senders[held_runs[i].sender].outstanding.size() < SEND_AHEAD)
        breaker = held_runs[i];
    if (breaker == null) begin
      fail("every sender of a held run has seven fragments outstanding, none can break its credits");
    end else begin
      int sent = breaker.next_frag;
      int dropped = tracker.drop_full;
      breaker.credits++;
      start = cycle;
      while (breaker.next_frag == sent && cycle - start < 1000)
        wait_cycles(10);
      wait_cycles(40);
      $display("sender %0d sent lane %0d run %0d fragment %0d beyond its credits", breaker.sender, breaker.lane,
               breaker.number, sent);
      if (tracker.drop_full != dropped + 1)
        fail($sformatf("the fragment beyond the credits was judged %0d times window full, not once",
                       tracker.drop_full - dropped));
    end

    // Duplicates, beyond the window and bad counts with the window full
    sender = held_runs[0].sender;
    forge(sender, tracker.expected[sender] + 1, 0, 30, 16, 4, 1);
    forge(sender, tracker.expected[sender] - 1, 0, 30, 16, 4, 1);
    forge(sender, tracker.expected[sender] + SEND_AHEAD, 0, 30, 16, 4, 1);
    forge(63, 32'h8005, 3, 123, 4, 1, 1);
    forge(61, 0, 3, 121, 0, 1, 1);
    forge(61, 0, 3, 121, 20, 2, 1);
    forge(62, 0, 3, 122, 16, 2, 1);
    wait_cycles(100);
    check_counters();
    reg_expect(REG_STATUS, 32'h0, "STATUS with the window full after the probes");

    // The lost fragments arrive, and the fragment sent beyond the credits is resent
    window_free = -1;
    foreach (hold_below[s])
      hold_below[s] = 0;
    release_held();
    wait_cycles(400);
    resend_timeout = 2000;
    wait_traffic_done(20000, "passes behind the lost fragments");
    audit();

    // Part C: fragments of lanes 0 and 2 held behind their senders' first ones, which the
    // transport keeps back, take the lower slots, so the queues that build up behind lane 1's link
    // run through the slots above them
    for (int n = 0; n < LANES; n += 2) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++) begin
        sender = 40 + WAYS * (n / 2) + w;
        hold_below[sender] = senders[sender].next_seq + 1;
        runs.push_back(make_run(n, 50 + w, sender, w, 16 * (HELD_MAX + 2), KEYS_RANDOM, CUT_FULL));
      end
      start_pass(n, runs);
    end
    start = cycle;
    while (cycle - start < 5000 && !(cycle - last_ingress_cycle > 200 && cycle - last_credit_cycle > 200))
      wait_cycles(20);
    reg_read(REG_STATUS, status);
    $display("slots taken by held fragments of lanes 0 and 2: %0d", SLOTS - int'(status[7:0]));
    runs.delete();
    runs.push_back(make_run(1, 50, 20, 0, 160, KEYS_RANDOM, CUT_FULL));
    runs.push_back(make_run(1, 51, 21, 2, 160, KEYS_RANDOM, CUT_FULL));
    runs.push_back(make_run(1, 52, 22, 4, 96, KEYS_RANDOM, CUT_RANDOM));
    start_pass(1, runs);
    start = cycle;
    while (passes[1].size() > 0 && cycle - start < 20000)
      wait_cycles(20);
    foreach (hold_below[s])
      hold_below[s] = 0;
    release_held();
    wait_traffic_done(20000, "queues above the held fragments");
    audit();
  endtask

  // TEST: EGRESS BACKPRESSURE
  task automatic test_backpressure();
    int t0;
    int counts[LANES];
    real worst = 10.0;
    egress_permille[0] = 0;
    for (int n = 0; n < LANES; n++) begin
      srm_run runs[$];
      srm_pass pass;
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 50 + w, 8 * (n / 2) + w, w, 240 * 8 / WAYS, KEYS_RANDOM, CUT_RANDOM));
      program_pass(n, runs, 0, 0, pass);
    end
    for (int n = 0; n < LANES; n++)
      arm_pass(n);
    for (int n = 1; n < LANES; n++)
      while (lane_records[n] < 300 && cycle < 30000)
        wait_cycles(1);
    t0 = cycle;
    foreach (counts[n])
      counts[n] = lane_records[n];
    wait_cycles(1000);
    for (int n = 1; n < LANES; n++) begin
      real rate = (lane_records[n] - counts[n]) / real'(cycle - t0);
      $display("lane %0d: %0.3f records per cycle with lane 0 held off", n, rate);
      if (rate < worst)
        worst = rate;
      if (passes[n].size() == 0)
        fail($sformatf("lane %0d ran out of records before the end of the window", n));
    end
    $display("FIGURE backpressure_records_per_cycle %0.3f", worst);
    if (worst < 0.99) begin
      fail($sformatf("a free lane falls to %0.3f records per cycle while lane 0 is held off", worst));
      report_progress();
    end
    if (lane_records[0] != counts[0])
      fail("lane 0 emitted records with egr0_tready low");

    egress_permille[0] = 600;
    for (int n = 1; n < LANES; n++)
      egress_permille[n] = 800;
    credit_permille = 700;
    wait_traffic_done(30000, "backpressure passes");
    for (int n = 0; n < LANES; n++)
      egress_permille[n] = 1000;
    audit();
  endtask

  // TEST: MULTI-PASS MERGES
  task automatic test_passes();
    srm_run runs[$];
    srm_run described[$];
    srm_run slow;
    srm_pass pass;
    int worst = 0;

    // Lane 1: way 0 fills a page, way 1 fills its share and drains first
    runs.push_back(make_run(1, 8, 40, 0, 16, KEYS_HIGH, CUT_FULL));
    slow = make_run(1, 9, 41, 1, 192, KEYS_LOW, CUT_FULL);
    runs.push_back(slow);
    senders[41].paused = 1;
    start_pass(1, runs);
    fork
      begin
        int start = cycle;
        while (tracker.fragments == 0 && cycle - start < 3000)
          wait_cycles(1);
        wait_cycles(20);
        senders[41].paused = 0;
      end
    join_none

    // Lane 0: three passes over every way, each armed while the one before runs
    for (int p = 0; p < 3; p++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(0, 8 * p + w, 8 * p + w, w, 160, KEYS_RANDOM, CUT_FULL));
      program_pass(0, runs, 1, 1, pass);
    end

    // Lane 3: two passes of random sizes and cuts
    for (int p = 0; p < 2; p++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(3, 64 + 8 * p + w, 24 + 8 * p + w, w, 100 + rand_below(60), KEYS_RANDOM, CUT_RANDOM));
      start_pass(3, runs);
    end

    // Lane 1 again: the next pass reuses run 9 on way 1 from another sender
    runs.delete();
    runs.push_back(make_run(1, 9, 42, 1, 64, KEYS_RANDOM, CUT_RANDOM));
    runs.push_back(make_run(1, 10, 43, 0, 30, KEYS_RANDOM, CUT_RANDOM));
    start_pass(1, runs);

    // Lane 2: two ways, a one-record run, an empty pass, then two ways again
    runs.delete();
    runs.push_back(make_run(2, 2, 44, 2, 40, KEYS_RANDOM, CUT_RANDOM));
    runs.push_back(make_run(2, 5, 45, 5, 40, KEYS_RANDOM, CUT_RANDOM));
    start_pass(2, runs);
    runs.delete();
    runs.push_back(make_run(2, 6, 46, WAYS - 1, 1, KEYS_RANDOM, CUT_FULL));
    start_pass(2, runs);
    runs.delete();
    start_pass(2, runs);
    runs.push_back(make_run(2, 7, 47, 0, 30, KEYS_RANDOM, CUT_RANDOM));
    runs.push_back(make_run(2, 8, 48, WAYS - 1, 30, KEYS_RANDOM, CUT_RANDOM));
    start_pass(2, runs);

    wait_traffic_done(30000, "multi-pass merges");

    // Way 0 ends at once, and its next-pass run fills the way's whole page share ahead
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      runs.push_back(make_run(n, 100, 8 * n, 0, 16, KEYS_EQUAL, CUT_FULL, 16, 64'h0));
      for (int w = 1; w < WAYS; w++)
        runs.push_back(make_run(n, 100 + w, 8 * n + w, w, 150, KEYS_RANDOM, CUT_FULL));
      program_pass(n, runs, 0, 1, pass);
    end
    for (int n = 0; n < LANES; n++)
      arm_pass(n);
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      runs.push_back(make_run(n, 110, 32 + 8 * n, 0, 200, KEYS_RANDOM, CUT_FULL));
      for (int w = 1; w < WAYS; w++)
        runs.push_back(make_run(n, 110 + w, 32 + 8 * n + w, w, 40, KEYS_RANDOM, CUT_RANDOM));
      start_pass(n, runs);
    end
    wait_traffic_done(30000, "passes staged ahead");

    foreach (gap_lane_log[i]) begin
      $display("lane %0d: %0d cycles from a pass's last record to the next pass's first%s", gap_lane_log[i],
               gap_cycles_log[i], gap_ahead_log[i] ? ", next pass armed ahead" : "");
      if (gap_ahead_log[i] && gap_cycles_log[i] > worst)
        worst = gap_cycles_log[i];
    end
    $display("FIGURE pass_gap_cycles %0d", worst);

    // Lane 0: the last records of a pass come from ways 3, 4 and 5 in a row, so their run ends are
    // still being written back when the armed pass could start. Each run number differs from 33
    // in one bit, so every descriptor address bit must keep two live runs apart.
    runs.delete();
    runs.push_back(make_run(0, 33, 50, 0, 48, KEYS_LOW, CUT_RANDOM));
    runs.push_back(make_run(0, 32, 51, 1, 40, KEYS_LOW, CUT_RANDOM));
    runs.push_back(make_run(0, 35, 52, 2, 24, KEYS_LOW, CUT_RANDOM));
    runs.push_back(make_run(0, 37, 53, 3, 1, KEYS_ONES, CUT_FULL));
    runs.push_back(make_run(0, 41, 54, 4, 1, KEYS_ONES, CUT_FULL));
    runs.push_back(make_run(0, 49, 55, 5, 1, KEYS_ONES, CUT_FULL));
    senders[50].paused = 1;
    program_pass(0, runs, 1, 1, pass);
    described = runs;
    runs.delete();
    runs.push_back(make_run(0, 1, 56, 0, 30, KEYS_RANDOM, CUT_RANDOM));
    runs.push_back(make_run(0, 97, 57, 5, 20, KEYS_RANDOM, CUT_RANDOM));
    program_pass(0, runs, 1, 1, pass);
    senders[50].paused = 0;
    foreach (runs[i])
      described.push_back(runs[i]);
    wait_traffic_done(20000, "passes back to back");
    check_descriptors(0, described);
    audit();
  endtask

  // TEST: ABORTS
  task automatic wait_staged(int lane, int pages);
    logic [31:0] staged;
    for (int i = 0; i < 100; i++) begin
      reg_read(lane_reg(lane, STAGED_PAGES), staged);
      if (staged >= pages)
        return;
      wait_cycles(40);
    end
    fail($sformatf("lane %0d stages %0d pages, not %0d", lane, staged, pages));
  endtask

  // The emitted part of an aborted pass is any prefix of its order, ended by egrN_tlast
  task automatic abort_pass(int lane, srm_pass pass);
    pass.abort_any = 1;
    abort_open = lane;
    abort_pass_uid = pass.uid;
    reg_write(lane_reg(lane, LANE_CTRL), CTRL_ABORT);
    foreach (pass.way_run[w])
      if (pass.way_run[w] != null)
        stop_run(pass.way_run[w]);
    abort_open = -1;
    abort_pass_uid = -1;
  endtask

  // An aborted pass that had taken no record emits none
  task automatic close_aborted(int lane, srm_pass pass);
    wait_cycles(30);
    if (passes[lane].size() > 0 && passes[lane][0] == pass) begin
      if (pass.emitted > 0)
        fail($sformatf("lane %0d pass %0d emitted %0d records after its abort and no egr%0d_tlast",
                       lane, pass.uid, pass.emitted, lane));
      void'(passes[lane].pop_front());
    end
  endtask

  // Runs of a pass whose senders hold their credits unspent
  task automatic program_hungry(int lane, int first_sender, output srm_pass pass);
    srm_run runs[$];
    for (int w = 0; w < WAYS; w++) begin
      senders[first_sender + w].paused = 1;
      runs.push_back(make_run(lane, 40 + w, first_sender + w, w, 32, KEYS_RANDOM, CUT_RANDOM));
    end
    program_pass(lane, runs, 1, 1, pass);
  endtask

  task automatic check_lent_out(int lane, string when);
    int start = cycle;
    while (lane_held(lane) < POOL_CREDITS && cycle - start < 600)
      wait_cycles(10);
    wait_cycles(100);
    if (lane_held(lane) != POOL_CREDITS)
      fail($sformatf("senders hold %0d credits of lane %0d %s, with more asked for than its pool of %0d",
                     lane_held(lane), lane, when, POOL_CREDITS));
    reg_expect(REG_POOL + 12'(lane), 0, $sformatf("POOL[%0d] lent out %s", lane, when));
  endtask

  task automatic test_aborts();
    srm_pass aborted[LANES];
    srm_pass pass;
    srm_pass hungry[LANES];
    srm_run runs[$];

    // Part A: the last way has no data, so the tree waits on it while every other way fills its
    // whole page share. The flush then releases them all at once, and the next pass follows.
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 10 + w, WAYS * n + w, w, 16 * (PAGE_SHARE + 4), KEYS_RANDOM, CUT_FULL));
      runs[WAYS - 1].send_limit = 0;
      program_pass(n, runs, 1, 0, aborted[n]);
    end
    for (int n = 0; n < LANES; n++)
      wait_staged(n, (WAYS - 1) * PAGE_SHARE);
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 20 + w, 24 + WAYS * n + w, w, 48, KEYS_RANDOM, CUT_RANDOM));
      program_pass(n, runs, 1, 0, pass);
    end
    // The tree took no record while it waited on the last way, so the aborted pass emits none
    for (int n = 0; n < LANES; n++) begin
      if (lane_records[n] != 0)
        fail($sformatf("lane %0d emitted %0d records while its pass waited on way %0d", n, lane_records[n], WAYS - 1));
      abort_pass(n, aborted[n]);
      if (passes[n].size() > 0 && passes[n][0] == aborted[n])
        void'(passes[n].pop_front());
    end
    wait_traffic_done(20000, "passes after a full abort");
    audit();

    // Part B: one-record fragments pass on the lane in almost every cycle when its abort lands.
    // A fragment discarded in the cycle it passes spends no credit and must return none.
    for (int n = 0; n < LANES; n++) begin
      int start;
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 30 + w, 48 + w, w, 200, KEYS_RANDOM, CUT_FIXED, 1));
      program_pass(n, runs, 1, 1, pass);
      start = lane_records[n];
      while (lane_records[n] < start + 60 && cycle < 100000)
        wait_cycles(4 + n);
      abort_pass(n, pass);
      close_aborted(n, pass);
      wait_traffic_done(4000, "stream after its abort");
    end

    // Credits of every lane are whole again: asked for by more than the pool, all are lent out
    for (int n = 0; n < LANES; n++)
      program_hungry(n, WAYS * n, hungry[n]);
    for (int n = 0; n < LANES; n++)
      check_lent_out(n, "after aborts in mid-stream");
    for (int s = 0; s < WAYS * LANES; s++)
      senders[s].paused = 0;
    wait_traffic_done(20000, "passes after the aborts");
    audit();
  endtask

  // TEST: ABORT WITH EGRESS HELD OFF
  // Every lane's egress is held off when its pass is aborted, with the next pass armed
  task automatic test_abort_held();
    srm_pass aborted[LANES];
    srm_pass pass;
    srm_run runs[$];

    for (int n = 0; n < LANES; n++)
      egress_permille[n] = 0;
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 10 + w, WAYS * n + w, w, 16 * (PAGE_SHARE + 4), KEYS_RANDOM, CUT_FULL));
      program_pass(n, runs, 1, 0, aborted[n]);
    end
    for (int n = 0; n < LANES; n++)
      wait_staged(n, WAYS * PAGE_SHARE);
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 20 + w, 24 + WAYS * n + w, w, 48, KEYS_RANDOM, CUT_RANDOM));
      program_pass(n, runs, 1, 0, pass);
    end
    for (int n = 0; n < LANES; n++)
      abort_pass(n, aborted[n]);
    for (int n = 0; n < LANES; n++)
      egress_permille[n] = 1000;
    for (int n = 0; n < LANES; n++)
      close_aborted(n, aborted[n]);
    wait_traffic_done(20000, "passes after an abort with egress held off");
    audit();
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    srm_run runs[$];
    srm_run stall_run;
    srm_pass pass_x;
    srm_pass pass_y;
    srm_pass pass;

    // Lane 0: a pass stalled on way 0, and the next pass armed on ways 5 down to 1, which have no
    // current run, so its runs get credits that their senders hold
    stall_run = make_run(0, 1, 1, 0, 48, KEYS_RANDOM, CUT_FULL);
    stall_run.send_limit = 1;
    runs.push_back(stall_run);
    program_pass(0, runs, 1, 1, pass_x);
    wait_stalled(0);
    runs.delete();
    for (int w = WAYS - 1; w >= 1; w--) begin
      senders[10 + w].paused = 1;
      runs.push_back(make_run(0, 10 + w, 10 + w, w, 64, KEYS_RANDOM, CUT_FULL));
    end
    program_pass(0, runs, 1, 0, pass_y);
    check_lent_out(0, "with the next pass armed");

    // WAY_NEXT writes of the same way numbers on the other lanes leave lane 0's credits alone
    for (int n = 1; n < LANES; n++) begin
      runs.delete();
      for (int w = 1; w < WAYS; w++)
        runs.push_back(make_run(n, 20 + w, 20 + WAYS * n + w, w, 24, KEYS_RANDOM, CUT_RANDOM));
      program_pass(n, runs, 1, 1, pass);
    end
    check_lent_out(0, "after WAY_NEXT writes on the other lanes");

    stall_run.send_limit = 1 << 30;
    for (int w = 1; w < WAYS; w++)
      senders[10 + w].paused = 0;
    wait_traffic_done(20000, "credit passes");
    audit();

    // Lane 0 streams one-record fragments, so grant words and acknowledgements keep the port
    // busy, while every way of lane 1 gets its first run. The interface note gives no bound on the
    // wait for a first grant, so it is only printed.
    runs.delete();
    for (int w = 0; w < WAYS; w++)
      runs.push_back(make_run(0, 50 + w, 30 + w, w, 150, KEYS_RANDOM, CUT_FIXED, 1));
    program_pass(0, runs, 1, 1, pass_x);
    while (lane_records[0] < 50 && cycle < 100000)
      wait_cycles(10);
    credit_permille = 600;
    runs.delete();
    for (int w = 0; w < WAYS; w++)
      runs.push_back(make_run(1, 60 + w, 40 + w, w, 40, KEYS_RANDOM, CUT_RANDOM));
    program_pass(1, runs, 1, 1, pass_y);
    wait_traffic_done(20000, "grants beside a stream");
    credit_permille = 1000;
    begin
      int worst = 0;
      foreach (runs[i]) begin
        int waited = first_grant.exists(runs[i].uid) ? first_grant[runs[i].uid] - way_written[runs[i].uid] : -1;
        $display("lane 1 way %0d: first grant %0d cycles after its WAY_NEXT write was requested", runs[i].way, waited);
        if (waited > worst)
          worst = waited;
      end
      $display("FIGURE first_grant_cycles %0d", worst);
    end
    audit();
  endtask

  // TEST: REGISTERS
  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 0, "SCRATCH");
    reg_expect(REG_STATUS, 32'h80, "STATUS");
    for (int a = 4; a <= 9; a++)
      reg_expect(12'(a), 0, "drop or fragment counter");
    for (int n = 0; n < LANES; n++)
      reg_expect(REG_POOL + 12'(n), POOL_CREDITS, "POOL");
    for (int n = 0; n < LANES; n++) begin
      reg_expect(lane_reg(n, LANE_CTRL), 0, "LANE_CTRL");
      reg_expect(lane_reg(n, LANE_STATUS), LANE_STATUS_IDLE, "LANE_STATUS");
      reg_expect(lane_reg(n, PASS_COUNT), 0, "PASS_COUNT");
      reg_expect(lane_reg(n, RECORD_COUNT), 0, "RECORD_COUNT");
      reg_expect(lane_reg(n, STAGED_PAGES), 0, "STAGED_PAGES");
      for (int w = 0; w < WAYS; w++) begin
        reg_expect(lane_reg(n, WAY_NEXT + w), 0, "WAY_NEXT");
        reg_expect(lane_reg(n, WAY_CURRENT + w), 0, "WAY_CURRENT");
      end
      reg_expect(lane_reg(n, RUN_SELECT), 0, "RUN_SELECT");
      reg_expect(lane_reg(n, RUN_RECORDS), 0, "RUN_RECORDS");
      reg_expect(lane_reg(n, RUN_STATE), 0, "RUN_STATE");
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped[$] = '{12'h003, 12'h00A, 12'h00F, 12'h014, 12'h020, 12'h0FF,
                                12'h105, 12'h10F, 12'h118, 12'h11F, 12'h128, 12'h13F,
                                12'h143, 12'h1FF, 12'h205, 12'h318, 12'h443, 12'h4FF,
                                12'h500, 12'h7FF, 12'hABC, 12'hFFF};
    logic [11:0] read_only[$];
    logic [31:0] value;
    srm_run runs[$];
    srm_run null_run;
    srm_run full_run;
    srm_run stall_run;
    srm_run next_run;
    srm_run other_run;
    srm_pass pass_x;
    srm_pass pass_y;
    int k;

    check_reset_values();

    // Read and write
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    read_only = '{REG_ID, REG_STATUS, REG_POOL, REG_POOL + 12'd3, lane_reg(0, LANE_STATUS), lane_reg(1, PASS_COUNT),
                  lane_reg(2, RECORD_COUNT), lane_reg(3, STAGED_PAGES), lane_reg(0, WAY_CURRENT + 3),
                  lane_reg(1, RUN_RECORDS), lane_reg(2, RUN_STATE)};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h80, "STATUS after a write");
    reg_expect(REG_POOL, POOL_CREDITS, "POOL[0] after a write");
    reg_expect(REG_POOL + 12'd3, POOL_CREDITS, "POOL[3] after a write");
    reg_expect(lane_reg(0, LANE_STATUS), LANE_STATUS_IDLE, "LANE_STATUS after a write");
    reg_expect(lane_reg(1, PASS_COUNT), 0, "PASS_COUNT after a write");
    reg_expect(lane_reg(2, RECORD_COUNT), 0, "RECORD_COUNT after a write");
    reg_expect(lane_reg(3, STAGED_PAGES), 0, "STAGED_PAGES after a write");
    reg_expect(lane_reg(0, WAY_CURRENT + 3), 0, "WAY_CURRENT after a write");
    reg_expect(lane_reg(1, RUN_RECORDS), 0, "RUN_RECORDS after a write");
    reg_expect(lane_reg(2, RUN_STATE), 0, "RUN_STATE after a write");

    // Reserved bits read as zero. The valid bit stays clear, so that no run gets credits.
    reg_write(lane_reg(2, WAY_NEXT + WAYS - 1), 32'h7FFF_FFFF);
    reg_expect(lane_reg(2, WAY_NEXT + WAYS - 1), 32'h0000_1FFF, "WAY_NEXT reserved bits");
    reg_write(lane_reg(2, WAY_NEXT + WAYS - 1), 32'h0);
    reg_expect(lane_reg(2, WAY_NEXT + WAYS - 1), 0, "WAY_NEXT cleared");
    reg_write(lane_reg(3, RUN_SELECT), 32'hFFFF_FFFF);
    reg_expect(lane_reg(3, RUN_SELECT), 32'h7F, "RUN_SELECT reserved bits");
    reg_write(lane_reg(3, RUN_SELECT), 32'h0);
    reg_write(lane_reg(1, LANE_CTRL), 32'hFFFF_FF00);
    reg_expect(lane_reg(1, LANE_CTRL), 0, "LANE_CTRL");
    reg_expect(lane_reg(1, LANE_STATUS), LANE_STATUS_IDLE, "LANE_STATUS after reserved control bits");
    reg_expect(lane_reg(1, PASS_COUNT), 0, "PASS_COUNT after reserved control bits");

    // Unmapped registers read as zero and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped register");
    end
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after unmapped writes");
    for (int n = 0; n < LANES; n++) begin
      reg_expect(lane_reg(n, WAY_NEXT), 0, "WAY_NEXT[0] after unmapped writes");
      reg_expect(lane_reg(n, LANE_STATUS), LANE_STATUS_IDLE, "LANE_STATUS after unmapped writes");
      reg_expect(lane_reg(n, PASS_COUNT), 0, "PASS_COUNT after unmapped writes");
    end
    reg_write(REG_SCRATCH, 0);

    // Counters count, and any write clears them
    null_run = make_run(2, 99, 50, -1, 20, KEYS_RANDOM, CUT_RANDOM);
    null_run.needs_credit = 0;
    senders[50].add_run(null_run);
    forge(51, 0, 0, 1, 0, 1, 1);
    forge(51, 40, 0, 1, 4, 1, 1);
    forge(51, 0, 0, 1, 16, 3, 1);
    wait_traffic_done(3000, "null fragments");
    forge(50, 0, 2, 99, 4, 1, 1);
    wait_cycles(40);
    check_counters();
    reg_write(REG_FRAGMENTS, 32'h1234_5678);
    reg_write(REG_NULL_FRAGMENTS, 0);
    reg_write(REG_DROP_DUPLICATE, 32'hFFFF_FFFF);
    reg_write(REG_DROP_WINDOW, 1);
    reg_write(REG_DROP_LENGTH, 32'h8000_0000);
    reg_write(REG_DROP_FULL, 7);
    tracker.clear_counters();
    check_counters();

    // Lane 0: a pass that stalls on way 1 after its first fragment
    full_run = make_run(0, 1, 1, 0, 64, KEYS_RANDOM, CUT_FULL);
    stall_run = make_run(0, 2, 2, 1, 48, KEYS_RANDOM, CUT_FULL);
    stall_run.send_limit = 1;
    runs.push_back(full_run);
    runs.push_back(stall_run);
    program_pass(0, runs, 1, 1, pass_x);
    k = prefix_through(pass_x, stall_run, 16);
    wait_stalled(0);
    while (lane_records[0] < k - 1 && cycle < 200000)
      wait_cycles(10);
    wait_cycles(50);
    if (lane_records[0] != k - 1)
      fail($sformatf("lane 0 emitted %0d records before the stall, expected %0d", lane_records[0], k - 1));
    reg_expect(lane_reg(0, LANE_STATUS), LANE_STATUS_IDLE | 32'h5, "LANE_STATUS stalled");
    reg_expect(lane_reg(0, WAY_CURRENT + 0),
               way_word(1, 1) | ((records_of(pass_x, full_run, k) == 64) ? 32'h4000_0000 : 32'h0),
               "WAY_CURRENT[0] while stalled");
    reg_expect(lane_reg(0, WAY_CURRENT + 1), way_word(2, 2), "WAY_CURRENT[1] while stalled");
    reg_expect(lane_reg(0, WAY_CURRENT + 2), 0, "WAY_CURRENT[2] while stalled");
    reg_write(lane_reg(0, RUN_SELECT), 2);
    reg_expect(lane_reg(0, RUN_STATE), 32'h15, "RUN_STATE of the stalled run");
    reg_expect(lane_reg(0, RUN_RECORDS), 32'd16, "RUN_RECORDS of the stalled run");
    reg_write(lane_reg(0, RUN_SELECT), 1);
    reg_expect(lane_reg(0, RUN_STATE), 32'h07, "RUN_STATE of the fully staged run");
    reg_expect(lane_reg(0, RUN_RECORDS), 32'd64, "RUN_RECORDS of the fully staged run", 32'h0000_FFFF);

    // WAY_NEXT writes and a second ARM while the next pass is armed
    runs.delete();
    next_run = make_run(0, 3, 3, 0, 32, KEYS_RANDOM, CUT_RANDOM);
    other_run = make_run(0, 4, 4, 2, 20, KEYS_RANDOM, CUT_RANDOM);
    runs.push_back(next_run);
    runs.push_back(other_run);
    program_pass(0, runs, 1, 0, pass_y);
    reg_expect(lane_reg(0, LANE_STATUS), LANE_STATUS_IDLE | 32'h7, "LANE_STATUS stalled and armed");
    reg_write(lane_reg(0, WAY_NEXT + 0), way_word(5, 5));
    reg_write(lane_reg(0, WAY_NEXT + 3), way_word(5, 5));
    reg_expect(lane_reg(0, WAY_NEXT + 0), way_word(3, 3), "WAY_NEXT[0] written while armed");
    reg_expect(lane_reg(0, WAY_NEXT + 3), 0, "WAY_NEXT[3] written while armed");
    reg_write(lane_reg(0, LANE_CTRL), CTRL_ARM);

    // ABORT while armed: the held record ends the pass, and the armed pass follows whole
    pass_x.truncate = k;
    reg_write(lane_reg(0, LANE_CTRL), CTRL_ABORT);
    stop_run(stall_run);
    stop_run(full_run);
    wait_traffic_done(8000, "abort while armed");
    reg_expect(lane_reg(0, PASS_COUNT), 2, "PASS_COUNT after abort and the armed pass");
    reg_expect(lane_reg(0, WAY_CURRENT + 0), way_word(3, 3) | 32'h4000_0000, "WAY_CURRENT[0] of the ended pass",
               32'h7FFF_FFFF);
    reg_expect(lane_reg(0, WAY_NEXT + 0), 0, "WAY_NEXT[0] after the pass started");
    reg_write(lane_reg(0, RUN_SELECT), 1);
    reg_expect(lane_reg(0, RUN_RECORDS), (records_of(pass_x, full_run, k) << 16) | 64, "RUN_RECORDS of the aborted run");
    reg_write(lane_reg(0, RUN_SELECT), 3);
    reg_expect(lane_reg(0, RUN_RECORDS), (32 << 16) | 32, "RUN_RECORDS of the ended run");
    reg_expect(lane_reg(0, RUN_STATE), 32'h0A, "RUN_STATE of the ended run", 32'h0E);

    // ABORT with no pass running has no effect
    reg_write(lane_reg(0, LANE_CTRL), CTRL_ABORT);
    reg_expect(lane_reg(0, PASS_COUNT), 2, "PASS_COUNT after an abort with no pass");
    reg_expect(lane_reg(0, LANE_STATUS), LANE_STATUS_IDLE, "LANE_STATUS after an abort with no pass");

    // ABORT and ARM in one write
    runs.delete();
    full_run = make_run(0, 6, 6, 0, 64, KEYS_RANDOM, CUT_FULL);
    stall_run = make_run(0, 7, 7, 3, 40, KEYS_RANDOM, CUT_FULL);
    stall_run.send_limit = 1;
    runs.push_back(full_run);
    runs.push_back(stall_run);
    program_pass(0, runs, 1, 1, pass_x);
    k = prefix_through(pass_x, stall_run, 16);
    wait_stalled(0);
    runs.delete();
    runs.push_back(make_run(0, 9, 9, 5, 40, KEYS_RANDOM, CUT_RANDOM));
    program_pass(0, runs, 0, 0, pass_y);
    pass_x.truncate = k;
    reg_write(lane_reg(0, LANE_CTRL), CTRL_ABORT | CTRL_ARM);
    passes_programmed[0]++;
    stop_run(stall_run);
    stop_run(full_run);
    wait_traffic_done(8000, "abort and arm");

    // One run on two ways: the lower way takes it and the empty upper way stalls the pass
    runs.delete();
    full_run = make_run(1, 11, 10, 1, 24, KEYS_RANDOM, CUT_FULL);
    runs.push_back(make_run(1, 12, 11, 0, 16, KEYS_RANDOM, CUT_FULL));
    runs.push_back(full_run);
    program_pass(1, runs, 0, 1, pass_x);
    reg_write(lane_reg(1, WAY_NEXT + 3), way_word(10, 11));
    pass_x.truncate = 0;
    arm_pass(1);
    wait_stalled(1);
    begin
      int start = cycle;
      while (!traffic_done() && cycle - start < 3000) begin
        if (senders[10].runs.size() == 0 && senders[11].runs.size() == 0)
          break;
        wait_cycles(10);
      end
    end
    wait_cycles(100);
    reg_read(lane_reg(1, STAGED_PAGES), value);
    $display("run on two ways: lane 1 STAGED_PAGES %0d", value);
    reg_read(REG_STATUS, value);
    $display("run on two ways: STATUS %08h", value);
    reg_write(lane_reg(1, RUN_SELECT), 11);
    reg_expect(lane_reg(1, RUN_STATE), 32'h17, "RUN_STATE of a run on two ways");
    reg_expect(lane_reg(1, RUN_RECORDS), 24, "RUN_RECORDS of a run on two ways");
    if (lane_records[1] != 0)
      fail("lane 1 emitted records while a way waits for a run on two ways");
    reg_write(lane_reg(1, LANE_CTRL), CTRL_ABORT);
    run_on_way[1][11] = 0;
    run_on_way[1][12] = 0;
    wait_cycles(200);
    if (passes[1].size() > 0 && passes[1][0] == pass_x)
      void'(passes[1].pop_front());
    wait_traffic_done(4000, "run on two ways");

    // Lane 0: WAY_NEXT[3] takes run 60 for the next pass while run 60 of the running pass still
    // stages fragments on that way, and is then written again with the same run. The second write
    // puts the run on its way again, so its staged count starts from zero.
    runs.delete();
    full_run = make_run(0, 60, 20, 3, 40, KEYS_RANDOM, CUT_FULL);
    full_run.send_limit = 1;
    runs.push_back(full_run);
    k = lane_records[0];
    program_pass(0, runs, 1, 1, pass_x);
    wait_lane_records(0, k + 15);
    runs.delete();
    runs.push_back(make_run(0, 60, 21, 3, 24, KEYS_RANDOM, CUT_RANDOM));
    runs.push_back(make_run(0, 61, 22, 5, 16, KEYS_RANDOM, CUT_RANDOM));
    program_pass(0, runs, 0, 1, pass_y);
    full_run.send_limit = 2;
    wait_lane_records(0, k + 31);
    reg_write(lane_reg(0, WAY_NEXT + 3), way_word(21, 60));
    reg_write(lane_reg(0, RUN_SELECT), 60);
    reg_expect(lane_reg(0, RUN_RECORDS), 0, "RUN_RECORDS of run 60 written to WAY_NEXT[3] again");
    full_run.send_limit = 1 << 30;
    arm_pass(0);
    wait_traffic_done(8000, "run 60 in the running and the next pass");

    // Lane 0: ABORT while the armed pass's run on way 5 is staged behind the one record of the
    // running pass's run there, and the tree waits on way 0. The armed pass emits its whole run.
    runs.delete();
    k = lane_records[0];
    stall_run = make_run(0, 62, 23, 0, 32, KEYS_RANDOM, CUT_FULL);
    stall_run.send_limit = 0;
    runs.push_back(stall_run);
    runs.push_back(make_run(0, 63, 24, 5, 1, KEYS_RANDOM, CUT_FULL));
    program_pass(0, runs, 1, 1, pass_x);
    wait_stalled(0);
    next_run = make_run(0, 64, 25, 5, 16, KEYS_RANDOM, CUT_FULL);
    runs.delete();
    runs.push_back(next_run);
    program_pass(0, runs, 1, 1, pass_y);
    wait_staged(0, 1);
    if (next_run.next_frag < next_run.fragments())
      fail("lane 0 run 64 not sent while its pass was armed");
    wait_cycles(100);

    // The tree took no record while it waited on way 0, so the aborted pass emits none, and the
    // armed pass may start before the write's handshake is over
    if (lane_records[0] != k)
      fail($sformatf("lane 0 emitted %0d records while its pass waited on way 0", lane_records[0] - k));
    if (passes[0].size() > 0 && passes[0][0] == pass_x)
      void'(passes[0].pop_front());
    abort_pass(0, pass_x);
    wait_traffic_done(8000, "armed pass after an abort with its run staged on way 5");
    audit();
  endtask

  // TEST: RESETS
  // Traffic on lanes 0 to 2, with lane 3 kept free for register checks
  task automatic start_traffic(int records);
    for (int n = 0; n < 3; n++) begin
      srm_run runs[$];
      for (int i = 0; i < 4; i++)
        runs.push_back(traffic_run(n, i + (n % 2) * (WAYS - 4), records, CUT_RANDOM));
      start_pass(n, runs);
    end
  endtask

  // A write caught by a core reset either took effect after it or was cleared by it. An
  // acknowledgement after the reset proves a repeated write only when reg_ack was quiet before the
  // core left reset, and that span is empty after a minimum-length reset.
  task automatic check_write_across_reset(input logic [11:0] addr, input logic [31:0] written, input real fall_time,
                                          input int offset, inout int kept, inout int cleared);
    logic [31:0] value;
    int acked = host_ack_cycle;
    int requested = host_req_cycle;
    real ack_time = host_ack_time;
    reg_read(addr, value);
    if (ack_time < fall_time) begin
      if (value !== 0)
        fail($sformatf("%03h reads %08h after a write acknowledged before the core reset (%0d cycles in)",
                       addr, value, offset));
    end else if (ack_time > core_leave_time && core_leave_time > reg_quiet_time && reg_quiet_time > fall_time) begin
      repeated++;
      if (value !== written)
        fail($sformatf("%03h reads %08h, not %08h, after a long core reset %0d cycles into its write: reg_req rose at cycle %0d, rst_n fell at %0d and rose at %0d, ing_tready rose at %0d, reg_ack seen at %0d",
                       addr, value, written, offset, requested, core_fall_edge, core_rise_edge, core_leave_cycle, acked));
      kept++;
    end else if (value === written) begin
      kept++;
    end else if (value === 0) begin
      cleared++;
    end else begin
      fail($sformatf("RUN_SELECT reads %08h after a write of %08h across a core reset", value, written));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    srm_run null_run;
    int handshake;
    int reg_handshake;
    int kept = 0;
    int cleared = 0;
    int long_offsets[6] = '{0, 1, 2, 3, 9, 19};

    credit_permille = 900;

    // Core reset alone in mid-traffic, a request waiting through it, a beat offered as it ends
    start_traffic(120);
    while (lane_records[0] + lane_records[1] + lane_records[2] < 400 && cycle < 40000)
      wait_cycles(10);
    ing_enable = 0;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        wait_cycles(6);
        reg_write(lane_reg(2, RUN_SELECT), 32'h2A);
      end
    join
    null_run = make_run(0, 50, 5, -1, 4, KEYS_RANDOM, CUT_FULL);
    null_run.needs_credit = 0;
    senders[5].add_run(null_run);
    ing_enable = 1;
    reg_expect(lane_reg(2, RUN_SELECT), 32'h2A, "RUN_SELECT written during the core reset");
    wait_core_ready();
    start_traffic(100);
    wait_traffic_done(20000, "traffic after the core reset");
    audit();

    // Register port reset alone, swept over the cycles of one handshake while traffic runs
    start_traffic(300);
    reg_read(REG_ID, value);
    reg_handshake = host_reg_cycles;
    for (int j = 0; j <= reg_handshake + 1; j++) begin
      reg_shift_ns = 0.37 + 0.01 * j;
      fork
        begin
          reg_write(lane_reg(3, LANE_CTRL), CTRL_ARM);
        end
        begin
          @(host_req_event);
          repeat (j) @(posedge reg_clk);
          #(1.3);
          reg_rst_n = 1'b0;
          repeat (REG_RESET_CYCLES) @(posedge reg_clk);
          #(1.3);
          reg_rst_n = 1'b1;
        end
      join
      passes_programmed[3]++;
      reg_expect(lane_reg(3, PASS_COUNT), passes_programmed[3], "PASS_COUNT after ARM across a register port reset");
    end
    wait_traffic_done(30000, "traffic across register port resets");
    audit();

    // Core reset swept over the cycles of one register write
    reg_write(lane_reg(1, RUN_SELECT), 32'h11);
    handshake = host_done_cycle - host_req_cycle;
    $display("register write takes %0d clk cycles, %0d reg_clk cycles", handshake, host_reg_cycles);
    for (int i = 0; i <= handshake + 2; i++) begin
      logic [31:0] written = 32'(1 + rand_below(127));
      real core_fall_time;
      reg_shift_ns = 0.217 + 0.05 * (i % 7);
      fork
        reg_write(lane_reg(1, RUN_SELECT), written);
        begin
          @(host_req_event);
          repeat (i) @(posedge clk);
          core_fall_time = $realtime + RESET_OFFSET_NS;
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      wait_core_ready();

      check_write_across_reset(lane_reg(1, RUN_SELECT), written, core_fall_time, i, kept, cleared);
    end

    // Long resets, in which reg_ack is quiet for a while before the core leaves reset
    foreach (long_offsets[k]) begin
      int i = long_offsets[k];
      logic [31:0] written = 32'(1 + rand_below(127));
      logic [11:0] target = (k % 2 == 0) ? lane_reg(1, RUN_SELECT) : REG_SCRATCH;
      real core_fall_time;
      fork
        reg_write(target, written);
        begin
          @(host_req_event);
          repeat (i) @(posedge clk);
          core_fall_time = $realtime + RESET_OFFSET_NS;
          core_reset_pulse(120);
        end
      join
      wait_core_ready();
      check_write_across_reset(target, written, core_fall_time, i, kept, cleared);
    end
    $display("writes caught by a core reset: %0d kept, %0d cleared, %0d acknowledged only after a long reset",
             kept, cleared, repeated);
    if (repeated == 0)
      fail("no write was acknowledged only after a long core reset");
    audit();

    // Both resets together in mid-traffic
    start_traffic(120);
    while (lane_records[0] + lane_records[1] + lane_records[2] < 300 && cycle < 200000)
      wait_cycles(10);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    reg_expect(REG_ID, ID_VALUE, "ID just after both resets");
    wait_core_ready();
    start_traffic(80);
    wait_traffic_done(20000, "traffic after both resets");
    audit();

    // Resets in test mode drive the logic directly
    test_mode = 1'b1;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE, "ID after a reset in test mode");
    test_mode = 1'b0;
    reg_write(REG_SCRATCH, 32'h600D_F00D);
    reg_expect(REG_SCRATCH, 32'h600D_F00D, "SCRATCH after test mode");
    audit();
  endtask

  // TEST: REGISTER PORT RESET WHILE A LANE HOLDS A WRITE
  // A lane holds a WAY_NEXT write behind its run-table sweep after a core reset. The register port
  // is reset meanwhile and the host drops reg_req, then starts a new access right after the reset,
  // so that the new access reaches the core near the cycle in which the held write completes.
  // The new request goes 4 to 8 reg_clk edges after the port reset for the read, and 5 to 7 for
  // the write, and each edge is swept over the 9 clk cycles of one reg_clk cycle
  localparam int REGRESET_FIRST[2] = '{4, 5};
  localparam int REGRESET_GAPS[2]  = '{5, 3};
  localparam int NO_GRANT = 1 << 30;
  localparam real REGRESET_CLK_PHASE_NS = 0.5;    // reg_clk edge after the clk edge

  // Fragments of runs on no way, so ingress and the credit port keep busy while lane 0 merges
  function automatic void null_traffic(int phase);
    for (int n = 1; n < LANES; n += 2) begin
      int sender = 56 + n;
      srm_run run = make_run(n, 100 + phase % 20, sender, -1, 48 + rand_below(64), KEYS_RANDOM, CUT_RANDOM);
      run.needs_credit = 0;
      senders[sender].add_run(run);
    end
  endfunction

  // variant 0 reads LANE_STATUS of lane 2, variant 1 writes ABORT and ARM to its LANE_CTRL
  task automatic regreset_phase(int variant, int phase, output int grant_after);
    int gap = REGRESET_FIRST[variant] + phase / 9;
    int offset = 8 - phase % 9;             // clk cycles that delay the held write's completion
    int sender = phase % 48;
    int number = (7 * phase + variant) % 128;
    logic [31:0] value;
    srm_run run;
    srm_pass pass;
    int uid;
    int request_cycle;

    // reg_clk drifts against clk by 1 ps a cycle, so each phase starts it at the same clk phase
    host_busy = 1;
    @(posedge reg_clk);
    reg_shift_ns = REGRESET_CLK_PHASE_NS - ($realtime - clk_edge_time);
    if (reg_shift_ns < 0.0)
      reg_shift_ns += period_ns;
    @(posedge reg_clk);
    fork
      begin
        repeat (offset) @(posedge clk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
      begin
        // Requested while the core is in reset, so it is performed as the core leaves it
        repeat (2) @(posedge reg_clk);
        #(DRIVE_NS);
        run = make_run(0, number, sender, 0, 32 + rand_below(64), KEYS_RANDOM, CUT_RANDOM);
        uid = run.uid;
        pass = new(pass_uid, 0);
        pass_uid++;
        pass.way_run[0] = run;
        run.pass_uid = pass.uid;
        senders[sender].add_run(run);
        run_on_way[0][number] = 1;
        pass.predict();
        passes[0].push_back(pass);
        null_traffic(phase);
        ack_rises = 0;
        ack_watch = 1;
        reg_we = 1'b1;
        reg_addr = lane_reg(0, WAY_NEXT);
        reg_wdata = way_word(sender, number);
        reg_req = 1'b1;

        @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        #(DRIVE_NS);
        reg_req = 1'b0;
        reg_we = rand64() % 2 == 0;
        reg_addr = 12'(rand64());
        reg_wdata = 32'(rand64());
        repeat (REG_RESET_CYCLES - 3) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1'b1;
        repeat (gap - 1) @(posedge reg_clk);
      end
    join
    host_busy = 0;

    // The new access is performed once, with its own data and one acknowledge
    if (variant == 0) begin
      reg_read(lane_reg(2, LANE_STATUS), value);
      if (value !== LANE_STATUS_IDLE)
        fail($sformatf("lane 2 LANE_STATUS reads %08h after the port reset (phase %0d), expected %08h",
                       value, phase, LANE_STATUS_IDLE));
    end else begin
      reg_write(lane_reg(2, LANE_CTRL), CTRL_ABORT | CTRL_ARM);
      passes_programmed[2]++;
    end
    request_cycle = host_req_cycle;
    ack_watch = 0;
    if (ack_rises != 1)
      fail($sformatf("reg_ack rose %0d times for one request after the port reset (phase %0d)", ack_rises, phase));

    // The held write took effect once: its run has its credit and merges as lane 0's next pass
    arm_pass(0);
    pass.armed_cycle = cycle;
    if (variant == 1)
      reg_expect(lane_reg(2, PASS_COUNT), 1, "lane 2 PASS_COUNT after ABORT and ARM with no pass running");
    wait_traffic_done(1500, $sformatf("lane 0 pass of the held write (phase %0d)", phase));
    if (!first_grant.exists(uid)) begin
      fail($sformatf("no grant for lane 0 run %0d of the held write (phase %0d)", number, phase));
      grant_after = NO_GRANT;
    end else begin
      grant_after = first_grant[uid] - request_cycle;
    end
    $display("regreset variant %0d phase %0d: request %0d reg_clk cycles after the port reset, core reset %0d clk cycles after a reg_clk edge, %s",
             variant, phase, gap, offset,
             first_grant.exists(uid) ? $sformatf("grant %0d cycles after the request", grant_after) : "no grant");
  endtask

  task automatic test_regreset();
    int grant_after;
    int earliest[2];
    int latest[2];
    credit_permille = 1000;
    for (int variant = 0; variant < 2; variant++) begin
      earliest[variant] = 1 << 30;
      latest[variant] = -(1 << 30);
      for (int phase = 0; phase < 9 * REGRESET_GAPS[variant]; phase++) begin
        regreset_phase(variant, phase, grant_after);
        if (grant_after == NO_GRANT)
          continue;
        if (grant_after < earliest[variant])
          earliest[variant] = grant_after;
        if (grant_after > latest[variant])
          latest[variant] = grant_after;
      end
    end
    for (int variant = 0; variant < 2; variant++)
      $display("regreset variant %0d: %0d phases, reserve grant from %0d to %0d cycles after the new request",
               variant, 9 * REGRESET_GAPS[variant], earliest[variant], latest[variant]);
    audit();
  endtask

  // TEST: NULL FRAGMENTS ON STALE CREDITS
  // Senders keep the credits of aborted runs and spend them on null fragments. The transport loses
  // each sender's first one, so the rest wait in the window behind it, more than the window holds.
  task automatic abort_hungry(int lane, srm_pass pass);
    abort_pass_uid = pass.uid;
    reg_write(lane_reg(lane, LANE_CTRL), CTRL_ABORT);
    foreach (pass.way_run[w])
      if (pass.way_run[w] != null)
        run_on_way[lane][pass.way_run[w].number] = 0;
    abort_pass_uid = -1;
    close_aborted(lane, pass);
  endtask

  task automatic check_at_rest();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h80, "STATUS");
    for (int n = 0; n < LANES; n++) begin
      reg_expect(REG_POOL + 12'(n), POOL_CREDITS, $sformatf("POOL[%0d]", n));
      reg_expect(lane_reg(n, LANE_STATUS), LANE_STATUS_IDLE, $sformatf("lane %0d LANE_STATUS", n));
      reg_expect(lane_reg(n, PASS_COUNT), passes_programmed[n], $sformatf("lane %0d PASS_COUNT", n));
      reg_expect(lane_reg(n, STAGED_PAGES), 0, $sformatf("lane %0d STAGED_PAGES", n));
    end
  endtask

  task automatic test_stale_credits();
    srm_pass hungry[LANES];
    srm_run stale[$];
    srm_run runs[$];
    int sender = 0;
    int credits = 0;
    int waiting = 0;
    int unfinished = 0;
    int start;
    logic [31:0] status;
    logic [31:0] full;

    // Every lane's pool lent twice to senders that hold what they get. The first runs on a lane
    // take up to the page share each, so a lane's pool reaches four senders.
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < LANES; n++) begin
        runs.delete();
        for (int w = 0; w < WAYS; w++) begin
          srm_run run = make_run(n, 40 + 8 * round + w, sender, w, 16, KEYS_RANDOM, CUT_FIXED, 1);
          senders[sender].paused = 1;
          sender++;
          runs.push_back(run);
          stale.push_back(run);
        end
        program_pass(n, runs, 1, 1, hungry[n]);
      end
      for (int n = 0; n < LANES; n++)
        check_lent_out(n, $sformatf("in round %0d", round));
      for (int n = 0; n < LANES; n++)
        abort_hungry(n, hungry[n]);
    end

    // No run of theirs is on a way, so no grant follows. Each run is cut to the credits held.
    wait_cycles(100);
    foreach (stale[i]) begin
      srm_run run = stale[i];
      while (run.frag_count.size() > run.credits) begin
        void'(run.frag_count.pop_back());
        void'(run.frag_first.pop_back());
      end
      credits += run.credits;
      if (run.credits > 0)
        waiting += ((run.credits > SEND_AHEAD) ? SEND_AHEAD : run.credits) - 1;
    end
    for (int s = 0; s < sender; s++)
      senders[s].prune();
    $display("stale credits: %0d senders hold %0d, so %0d null fragments can wait behind lost ones",
             sender, credits, waiting);
    if (waiting <= SLOTS)
      fail($sformatf("only %0d null fragments can wait, fewer than the %0d slots", waiting, SLOTS));

    // First fragments kept back, the rest sent
    for (int s = 0; s < sender; s++) begin
      hold_below[s] = senders[s].next_seq + 1;
      senders[s].paused = 0;
    end
    start = cycle;
    begin
      bit sending = 1;
      while (sending && cycle - start < resend_timeout / 2) begin
        wait_cycles(10);
        sending = bus_tx != null;
        for (int s = 0; s < sender; s++)
          if (senders[s].can_send_new())
            sending = 1;
      end
    end
    wait_cycles(20);
    reg_read(REG_STATUS, status);
    reg_read(REG_DROP_FULL, full);
    $display("null fragments sent after %0d cycles: %0d free slots, DROP_FULL %0d", cycle - start, status[7:0], full);

    // The kept-back copies are lost, and their senders resend them after the timeout
    for (int s = 0; s < sender; s++)
      hold_below[s] = 0;
    for (int i = in_flight.size() - 1; i >= 0; i--)
      if (in_flight[i].hold)
        in_flight.delete(i);
    wait_traffic_done(3 * resend_timeout, "null fragments on stale credits");
    foreach (stale[i])
      if (!stale[i].finished())
        unfinished++;
    if (unfinished > 0) begin
      reg_read(REG_STATUS, status);
      reg_read(REG_DROP_FULL, full);
      fail($sformatf("%0d of %0d senders not acknowledged through their lost fragment %0d cycles after it was lost (STATUS %0d free slots, DROP_FULL %0d)",
                     unfinished, sender, 3 * resend_timeout, status[7:0], full));
    end

    // Credited fragments still pass on every lane
    for (int n = 0; n < LANES; n++) begin
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(n, 60 + w, WAYS * n + w, w, 48, KEYS_RANDOM, CUT_RANDOM));
      start_pass(n, runs);
    end
    wait_traffic_done(6000, "passes after the null fragments");
    check_at_rest();
  endtask

  // TEST: ONE SENDER'S RUN NUMBER IN THE RUNNING AND THE NEXT PASS
  // Runs in fragments of one and two records
  function automatic srm_run short_fragment_run(int lane, int number, int sender, int way, int records);
    srm_run run = make_run(lane, number, sender, way, records, KEYS_RANDOM, CUT_FULL);
    int left = records;
    run.frag_first.delete();
    run.frag_count.delete();
    while (left > 0) begin
      int count = 1 + rand_below(2);
      if (count > left)
        count = left;
      run.add_fragment(count);
      left -= count;
    end
    return run;
  endfunction

  // The staged count of a number in use twice at once is not what this test checks, so the
  // audit leaves its descriptor out
  function automatic void forget_descriptor(int lane, int number);
    for (int k = ended_runs[lane].size() - 1; k >= 0; k--)
      if (ended_runs[lane][k].number == number)
        ended_runs[lane].delete(k);
  endfunction

  task automatic reuse_number(int lane, int way, int next_way, int number, int sender, int records, int delay);
    srm_run runs[$];
    srm_run current;
    srm_pass pass;
    string what = $sformatf("lane %0d run %0d on way %0d and then on way %0d, written %0d cycles after ARM",
                            lane, number, way, next_way, delay);
    current = short_fragment_run(lane, number, sender, way, records);
    runs.push_back(current);
    program_pass(lane, runs, 1, 1, pass);
    wait_cycles(delay);
    runs.delete();
    runs.push_back(short_fragment_run(lane, number, sender, next_way, 40));
    program_pass(lane, runs, 1, 0, pass);
    if (current.eor_sent)
      fail($sformatf("%s: the first run ended before the second was armed", what));
    wait_traffic_done(6000, what);
    forget_descriptor(lane, number);
    wait_cycles(20);
    reg_expect(REG_POOL + 12'(lane), POOL_CREDITS, $sformatf("POOL[%0d] at rest after %s", lane, what));
  endtask

  // The same reuse with the sender holding its credits for a while after the next run is written.
  // Lending stops at the page share, so the sender never holds more than that for the number,
  // which a grant for the next run while the first is on its way would break.
  task automatic reuse_held(int lane, int way, int next_way, int number, int sender);
    srm_run runs[$];
    srm_run current;
    srm_run next;
    srm_pass pass;
    string what = $sformatf("lane %0d run %0d on way %0d and then on way %0d, sender holding its credits",
                            lane, number, way, next_way);
    senders[sender].paused = 1;
    current = short_fragment_run(lane, number, sender, way, 40);
    runs.push_back(current);
    program_pass(lane, runs, 1, 1, pass);
    runs.delete();
    next = short_fragment_run(lane, number, sender, next_way, 40);
    runs.push_back(next);
    program_pass(lane, runs, 1, 0, pass);

    // The waiting run takes no grant, not even one withdrawn before it leaves, so the pool holds
    // exactly what the sender was not given
    for (int i = 0; i < 10; i++) begin
      logic [31:0] pool;
      wait_cycles(10 + rand_below(20));
      reg_read(REG_POOL + 12'(lane), pool);
      if (pool != 32'(POOL_CREDITS - current.credits - next.credits))
        fail($sformatf("%s: POOL[%0d] reads %0d while the sender holds %0d credits", what, lane, pool,
                       current.credits + next.credits));
    end
    if (current.credits + next.credits > PAGE_SHARE)
      fail($sformatf("%s: the sender holds %0d credits for the number, more than the page share of %0d",
                     what, current.credits + next.credits, PAGE_SHARE));
    senders[sender].paused = 0;
    wait_traffic_done(6000, what);
    forget_descriptor(lane, number);
    wait_cycles(20);
    reg_expect(REG_POOL + 12'(lane), POOL_CREDITS, $sformatf("POOL[%0d] at rest after %s", lane, what));
  endtask

  // A pass that waits for good is aborted and its runs given up, so that later cases can run
  task automatic clear_lane(int lane);
    if (passes[lane].size() == 0)
      return;
    abort_pass(lane, passes[lane][0]);
    foreach (passes[lane][i])
      foreach (passes[lane][i].way_run[w])
        if (passes[lane][i].way_run[w] != null)
          stop_run(passes[lane][i].way_run[w]);
    wait_cycles(200);
    passes[lane].delete();
  endtask

  task automatic test_run_reuse();
    srm_run runs[$];

    // Input A: the next use is on another way, which has no current run
    reuse_number(0, 0, 1, 9, 3, 200, 20);
    clear_lane(0);

    // Input A again on lane 3, from way 1 to way 5, whose numbers differ in their top bit, with the
    // sender holding its credits, so that a grant for the next run shows as credits over the share
    reuse_held(3, 1, 5, 11, 5);
    clear_lane(3);

    // The same from way 0 to way 1 of the other lanes, with ways 4 and 5 idle
    for (int n = 0; n < 3; n++) begin
      reuse_held(n, 0, 1, 20 + n, 12 + n);
      clear_lane(n);
    end

    // Input B: the next use is on the same way, with lane 3 streaming beside it so that grants and
    // acknowledgements queue for the port
    for (int i = 0; i <= 5; i++) begin
      int errors_before = errors;
      runs.delete();
      for (int w = 0; w < WAYS; w++)
        runs.push_back(make_run(3, 60 + w, 40 + w, w, 80, KEYS_RANDOM, CUT_FIXED, 1));
      start_pass(3, runs);
      credit_permille = (i % 2 == 0) ? 1000 : 700;
      reuse_number(2, i % WAYS, i % WAYS, 20 + i, 4 + i, 600, 40 * i);
      if (errors > errors_before)
        break;
    end
    credit_permille = 1000;
    audit();
  endtask

  // TEST: LANE DISCARD AFTER AN ABORT
  // A second srm_lane outside dut, with a link and a register bus of its own, so that a word can
  // be put on its link in a chosen cycle counted from cfg_ack. Its clock runs only in this test.
  logic         lane_clock_on = 1'b0;
  logic         lane_clk;
  logic         lane_rst_n = 1'b0;
  logic         lane_feed_valid = 1'b0;
  logic         lane_feed_ready;
  logic [255:0] lane_feed_data = '0;
  logic [3:0]   lane_feed_way = '0;
  logic [2:0]   lane_feed_word = '0;
  logic [4:0]   lane_feed_count = '0;
  logic         lane_feed_eor = 1'b0;
  logic         lane_feed_last = 1'b0;
  logic         lane_feed_tag = 1'b0;
  logic [6:0]   lane_feed_run = '0;
  logic         lane_rel_page_valid;
  logic [3:0]   lane_rel_page_way;
  logic         lane_rel_pass;
  logic         lane_cfg_valid = 1'b0;
  logic         lane_cfg_we = 1'b0;
  logic [7:0]   lane_cfg_addr = '0;
  logic [31:0]  lane_cfg_wdata = '0;
  logic         lane_cfg_ack;
  logic [31:0]  lane_cfg_rdata;
  logic [127:0] lane_egr_tdata;
  logic         lane_egr_tlast;
  logic         lane_egr_tvalid;
  logic [3:0]   lane_scan_out;

  assign lane_clk = clk & lane_clock_on;

  srm_lane boundary_lane (
    .clk            (lane_clk),
    .rst_n          (lane_rst_n),
    .feed_valid     (lane_feed_valid),
    .feed_ready     (lane_feed_ready),
    .feed_data      (lane_feed_data),
    .feed_way       (lane_feed_way),
    .feed_word      (lane_feed_word),
    .feed_count     (lane_feed_count),
    .feed_eor       (lane_feed_eor),
    .feed_last      (lane_feed_last),
    .feed_tag       (lane_feed_tag),
    .feed_run       (lane_feed_run),
    .rel_page_valid (lane_rel_page_valid),
    .rel_page_way   (lane_rel_page_way),
    .rel_pass       (lane_rel_pass),
    .cfg_valid      (lane_cfg_valid),
    .cfg_we         (lane_cfg_we),
    .cfg_addr       (lane_cfg_addr),
    .cfg_wdata      (lane_cfg_wdata),
    .cfg_ack        (lane_cfg_ack),
    .cfg_rdata      (lane_cfg_rdata),
    .egr_tdata      (lane_egr_tdata),
    .egr_tlast      (lane_egr_tlast),
    .egr_tvalid     (lane_egr_tvalid),
    .egr_tready     (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0),
    .scan_out       (lane_scan_out)
  );

  typedef struct {
    logic [255:0] data;
    int           way;
    int           word;
    int           count;
    bit           eor;
    bit           last;
    bit           tag;
    int           run;
  } link_word_t;

  // LINK AND PORT STATE
  link_word_t   link_words[$];
  bit           link_on;
  bit           link_watch;           // outputs are read only out of reset
  bit           link_ready;           // feed_ready in the cycle just ended
  bit           link_tag;
  int           link_sent[WAYS];      // fragments put on the link
  int           link_released[WAYS];
  logic [127:0] link_expected[$];     // records that egr may carry next
  int           link_passes;
  bit           abort_watch;
  int           abort_ack_cycle;
  int           ready_after_ack;      // cycles with feed_ready high after cfg_ack
  int           ready_low_after_ack;
  int           late_slot;            // that count in whose cycle the late word goes
  link_word_t   link_offer;           // the word on the link in this cycle
  link_word_t   late_word;
  bit           late_offered;
  bit           late_sent;
  logic [127:0] fragment_records[$];
  int           pass_ready_count;     // feed_ready high cycles from cfg_ack to the next rel_pass

  function automatic void make_fragment(int uid, int count, logic [63:0] base);
    fragment_records.delete();
    for (int i = 0; i < count; i++)
      fragment_records.push_back(make_record(base + 64'(i), uid, i));
  endfunction

  // The records of fragment_records, two to a word
  function automatic void queue_fragment(int way, int run, bit tag, bit eor);
    int count = fragment_records.size();
    for (int j = 0; 2 * j < count; j++) begin
      link_word_t word;
      word.data[127:0] = fragment_records[2 * j];
      word.data[255:128] = (2 * j + 1 < count) ? fragment_records[2 * j + 1] : {rand64(), rand64()};
      word.way = way;
      word.word = j;
      word.count = count;
      word.eor = eor;
      word.last = 2 * j + 2 >= count;
      word.tag = tag;
      word.run = run;
      link_words.push_back(word);
    end
  endfunction

  function automatic void offer_word(link_word_t word);
    link_offer = word;
    lane_feed_valid = 1'b1;
    lane_feed_data = word.data;
    lane_feed_way = 4'(word.way);
    lane_feed_word = 3'(word.word);
    lane_feed_count = 5'(word.count);
    lane_feed_eor = word.eor;
    lane_feed_last = word.last;
    lane_feed_tag = word.tag;
    lane_feed_run = 7'(word.run);
  endfunction

  // One call per cycle, after the clock edge: observe the lane's outputs of this cycle and drive
  // the link for it
  function automatic void link_cycle();
    if (!link_watch)
      return;
    if (lane_feed_valid && link_ready) begin
      if (link_offer.word == 0) begin
        if (link_sent[link_offer.way] - link_released[link_offer.way] >= PAGE_SHARE)
          fail($sformatf("lane link: way %0d would exceed its page share", link_offer.way));
        link_sent[link_offer.way]++;
      end
      if (late_offered) begin
        late_offered = 0;
        late_sent = 1;
      end else begin
        void'(link_words.pop_front());
      end
    end
    link_ready = lane_feed_ready;

    if (lane_rel_page_valid) begin
      if (int'(lane_rel_page_way) >= WAYS || link_released[lane_rel_page_way] >= link_sent[lane_rel_page_way])
        fail($sformatf("lane rel_page_valid for way %0d, which has no page out", lane_rel_page_way));
      else
        link_released[lane_rel_page_way]++;
    end
    if (lane_rel_pass) begin
      link_tag = !link_tag;
      link_passes++;
      if (abort_watch && abort_ack_cycle >= 0 && pass_ready_count < 0) begin
        pass_ready_count = ready_after_ack;
        $display("lane discard: rel_pass %0d cycles after cfg_ack, %0d of them with feed_ready high",
                 cycle - abort_ack_cycle - 1, ready_after_ack);
      end
    end
    if (lane_egr_tvalid) begin
      if (link_expected.size() == 0) begin
        fail($sformatf("lane egr record %032h with none expected", lane_egr_tdata));
      end else begin
        logic [127:0] record = link_expected.pop_front();
        if (lane_egr_tdata !== record)
          fail($sformatf("lane egr record %032h, expected %032h", lane_egr_tdata, record));
        if (lane_egr_tlast !== (link_expected.size() == 0))
          fail($sformatf("lane egr tlast %0d with %0d records left in the pass", lane_egr_tlast, link_expected.size()));
      end
    end

    // Cycles with feed_ready high are counted from the one after cfg_ack
    lane_feed_valid = 1'b0;
    if (abort_watch && abort_ack_cycle >= 0) begin
      if (lane_feed_ready)
        ready_after_ack++;
      else
        ready_low_after_ack++;
      if (lane_feed_ready && ready_after_ack == late_slot) begin
        offer_word(late_word);
        late_offered = 1;
        return;
      end
    end
    if (abort_watch && lane_cfg_ack && abort_ack_cycle < 0)
      abort_ack_cycle = cycle;
    if (link_on && link_words.size() > 0)
      offer_word(link_words[0]);
  endfunction

  task automatic lane_cycle();
    @(posedge clk);
    #(DRIVE_NS);
    link_cycle();
  endtask

  // One register access on the lane's bus; the link keeps running meanwhile
  task automatic lane_access(input bit we, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    lane_cfg_valid = 1'b1;
    lane_cfg_we = we;
    lane_cfg_addr = 8'(addr);
    lane_cfg_wdata = wdata;
    lane_cycle();
    lane_cfg_valid = 1'b0;
    while (!lane_cfg_ack && waited < 400) begin
      lane_cycle();
      waited++;
    end
    if (!lane_cfg_ack)
      fail($sformatf("lane register access to %02h not acknowledged", addr));
    rdata = lane_cfg_rdata;
    lane_cycle();
  endtask

  task automatic lane_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    lane_access(1'b1, addr, data, unused);
  endtask

  task automatic lane_expect(int addr, logic [31:0] value, string name);
    logic [31:0] data;
    lane_access(1'b0, addr, 32'(rand64()), data);
    if (data !== value)
      fail($sformatf("lane %s (%02h) reads %08h, expected %08h", name, addr, data, value));
  endtask

  task automatic lane_wait(int cycles);
    repeat (cycles) lane_cycle();
  endtask

  task automatic link_drain(int limit);
    int waited = 0;
    while ((link_words.size() > 0 || lane_feed_valid) && waited < limit) begin
      lane_cycle();
      waited++;
    end
    if (link_words.size() > 0)
      fail($sformatf("lane link still holds %0d words after %0d cycles", link_words.size(), limit));
  endtask

  task automatic check_released(string when);
    for (int w = 0; w < WAYS; w++)
      if (link_released[w] != link_sent[w])
        fail($sformatf("lane way %0d: %0d fragments sent and %0d pages released %s", w, link_sent[w],
                       link_released[w], when));
  endtask

  // Pass A staged on ways 0 to 4 and waiting on way 5, pass B armed, ABORT, one fragment of A's
  // tag on way 0 in the cycle slot with feed_ready high after cfg_ack, then pass C on way 0
  task automatic discard_case(int slot);
    int run_a = 10;
    int run_c = 30;
    int start;

    // Lane reset and run table sweep
    link_watch = 0;
    lane_feed_valid = 1'b0;
    lane_rst_n = 1'b0;
    lane_wait(8);
    lane_rst_n = 1'b1;
    link_ready = 0;
    link_words.delete();
    link_tag = 0;
    link_passes = 0;
    link_expected.delete();
    foreach (link_sent[w]) begin
      link_sent[w] = 0;
      link_released[w] = 0;
    end
    abort_watch = 0;
    late_offered = 0;
    late_sent = 0;
    link_watch = 1;
    lane_wait(4);

    // Pass A
    for (int w = 0; w < WAYS; w++)
      lane_write(WAY_NEXT + w, way_word(w, run_a + w));
    lane_write(LANE_CTRL, CTRL_ARM);
    lane_wait(8);
    if (link_passes != 1)
      fail("lane pass A did not start");
    for (int f = 0; f < PAGE_SHARE; f++) begin
      make_fragment(1000 + f, 2, 64'(100 * f));
      queue_fragment(0, run_a, link_tag, 0);
      for (int w = 1; w < WAYS - 1; w++) begin
        make_fragment(2000 + 100 * w + f, 16, 64'(100 * f));
        queue_fragment(w, run_a + w, link_tag, 0);
      end
    end
    link_drain(2000);
    lane_wait(40);

    // Pass B, empty, armed behind A
    lane_write(LANE_CTRL, CTRL_ARM);

    // ABORT, and the late word of A's tag
    make_fragment(3000, 2, 64'h10);
    late_word.data = {fragment_records[1], fragment_records[0]};
    late_word.way = 0;
    late_word.word = 0;
    late_word.count = 2;
    late_word.eor = 0;
    late_word.last = 1;
    late_word.tag = link_tag;
    late_word.run = run_a;
    late_slot = slot;
    abort_ack_cycle = -1;
    ready_after_ack = 0;
    ready_low_after_ack = 0;
    pass_ready_count = -1;
    abort_watch = 1;
    lane_write(LANE_CTRL, CTRL_ABORT);
    start = cycle;
    while ((pass_ready_count < 0 || ready_after_ack < slot) && cycle - start < 600)
      lane_cycle();
    $display("lane discard: word in cycle %0d with feed_ready high, feed_ready low in %0d cycles after cfg_ack",
             slot, ready_low_after_ack);
    if (!late_offered && !late_sent)
      fail($sformatf("lane feed_ready was high in only %0d cycles after cfg_ack", ready_after_ack));
    if (pass_ready_count < 0)
      fail("lane pass B did not start after the abort");
    else if (pass_ready_count < 48)
      fail($sformatf("lane pass B started after %0d cycles with feed_ready high after cfg_ack, before 48",
                     pass_ready_count));
    abort_watch = 0;
    lane_wait(100);
    check_released("after the abort");

    // Pass C with A's tag again, on way 0
    lane_write(WAY_NEXT, way_word(7, run_c));
    lane_write(LANE_CTRL, CTRL_ARM);
    lane_wait(8);
    if (link_tag != late_word.tag)
      fail("lane pass C does not have pass A's tag");
    for (int f = 0; f < 3; f++) begin
      make_fragment(4000 + f, 4, 64'(50 * f));
      foreach (fragment_records[i])
        link_expected.push_back(fragment_records[i]);
      queue_fragment(0, run_c, link_tag, f == 2);
    end
    link_drain(200);
    start = cycle;
    while (link_expected.size() > 0 && cycle - start < 400)
      lane_cycle();
    if (link_expected.size() > 0)
      fail($sformatf("lane pass C left %0d of its 12 records", link_expected.size()));
    lane_wait(40);
    check_released("after pass C");
    lane_expect(LANE_STATUS, LANE_STATUS_IDLE, "LANE_STATUS");
    lane_expect(PASS_COUNT, 3, "PASS_COUNT");
    lane_expect(STAGED_PAGES, 0, "STAGED_PAGES");
  endtask

  task automatic test_lane_discard();
    @(negedge clk);
    lane_clock_on = 1'b1;
    link_on = 1;
    discard_case(47);
    discard_case(48);
    link_on = 0;
    @(negedge clk);
    lane_clock_on = 1'b0;
  endtask

  // TEST: REGISTER ACKNOWLEDGE ACROSS A CORE RESET
  // The host samples reg_ack on its own reg_clk edges. It must never see reg_ack rise while its
  // reg_req is low, nor see reg_ack high while it has no access under way.
  bit   host_watch = 1'b0;
  logic host_ack_before;
  real  core_fall_time;
  real  ack_rise_time;        // first rise of reg_ack for the current request, -1 before it
  event held_request;
  event held_ack;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge reg_ack)
    if (ack_rise_time < 0.0)
      ack_rise_time = $realtime;

  always @(posedge reg_clk) begin
    if (host_watch && reg_ack === 1'b1) begin
      if (host_ack_before !== 1'b1 && reg_req !== 1'b1)
        fail($sformatf("reg_ack rose while reg_req was low (reg_clk cycle %0d)", reg_cycle));
      if (!host_busy)
        fail($sformatf("reg_ack high while the host is idle (reg_clk cycle %0d)", reg_cycle));
    end
    host_ack_before = reg_ack;
  end

  // Moves reg_clk so that its rising edge comes phase_ns after a clk edge
  task automatic align_reg_clk(real phase_ns);
    @(posedge reg_clk);
    reg_shift_ns = phase_ns - ($realtime - clk_edge_time);
    if (reg_shift_ns < 0.0)
      reg_shift_ns += period_ns;
    @(posedge reg_clk);
  endtask

  // A write whose host either drops reg_req as soon as it sees reg_ack, or holds it until reg_ack
  // falls (at most 40 reg_clk cycles, in case a reset leaves reg_ack high)
  task automatic held_write(input logic [11:0] addr, input logic [31:0] data, input bit hold);
    int waited;
    host_busy = 1;
    ack_rise_time = -1.0;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    host_req_cycle = cycle;
    ->held_request;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register write to %03h not acknowledged", addr));
    host_ack_time = $realtime;
    host_ack_cycle = cycle;
    ->held_ack;

    if (hold) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 40);
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_we = rand64() % 2 == 0;
    reg_addr = 12'(rand64());
    reg_wdata = 32'(rand64());

    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the write to %03h fell", addr));
    host_busy = 0;
  endtask

  // Outcome of one write across a core reset, from the first rise of its reg_ack
  typedef enum int {ACK_BEFORE, ACK_DURING, ACK_AFTER, ACK_EITHER} ack_class_e;

  // An acknowledge that rises within one reg_clk period of the earliest cycle in which the core can
  // leave reset (4 cycles after rst_n rises) belongs to an access performed before the reset,
  // because an acknowledge crosses into reg_clk through two flops. One that rises later than 3
  // reg_clk cycles after the core entered reset (at most 5 cycles after rst_n fell) belongs to an
  // access performed after it. In between, either is legal.
  function automatic ack_class_e ack_class();
    if (ack_rise_time < core_fall_time)
      return ACK_BEFORE;
    if (ack_rise_time <= core_rise_time + 4.0 * period_ns + REG_PERIOD_NS)
      return ACK_DURING;
    if (ack_rise_time > core_fall_time + 5.0 * period_ns + 3.0 * REG_PERIOD_NS)
      return ACK_AFTER;
    return ACK_EITHER;
  endfunction

  // The host writes addr, and rst_n falls offset clk cycles after the host saw reg_ack (hold 1)
  // or after reg_req rose (hold 0). The host then stays idle for a while before the next access.
  task automatic regack_case(input bit hold, input int offset, input logic [11:0] addr, input logic [31:0] data,
                             output ack_class_e kind);
    fork
      held_write(addr, data, hold);
      begin
        if (hold)
          @(held_ack);
        else
          @(held_request);
        repeat (offset) @(posedge clk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    wait_core_ready();
    repeat (12) @(posedge reg_clk);
    kind = ack_class();
  endtask

  task automatic test_regack();
    real phases[3] = '{0.15, 0.52, 0.89};    // reg_clk edge after the clk edge, ns
    int counts[2][4];
    int soon = 0;
    int acknowledged;
    logic [31:0] value;

    host_watch = 1;
    reg_write(REG_SCRATCH, 32'h0000_0001);
    acknowledged = host_ack_cycle - host_req_cycle;
    $display("reg_ack seen %0d clk cycles after reg_req rose", acknowledged);

    // SCRATCH held after reg_ack, rst_n falling 0 to 8 clk cycles after the host saw it
    for (int offset = 0; offset < 9; offset++) begin
      logic [31:0] written = 32'h5A5A_0000 | 32'(offset);
      ack_class_e kind;
      align_reg_clk(phases[offset % 3]);
      regack_case(1, offset, REG_SCRATCH, written, kind);
      counts[1][kind]++;
      reg_read(REG_SCRATCH, value);
      if (value !== 0)
        fail($sformatf("SCRATCH reads %08h after a core reset %0d clk cycles after the host saw reg_ack of its write of %08h (reg_clk phase %0.2f ns), expected 0",
                       value, offset, written, phases[offset % 3]));
    end

    // An acknowledged ARM of lane 3, which has no run on a way, ends one empty pass. Performed
    // again after the reset it would end another one.
    for (int offset = 0; offset < 9; offset += 4) begin
      ack_class_e kind;
      regack_case(1, offset, lane_reg(3, LANE_CTRL), CTRL_ARM, kind);
      reg_expect(lane_reg(3, PASS_COUNT), 0,
                 $sformatf("lane 3 PASS_COUNT after a core reset %0d clk cycles after the host saw reg_ack of an ARM", offset));
    end

    // SCRATCH dropped as soon as reg_ack shows, rst_n falling anywhere up to just after that
    for (int offset = 0; offset <= acknowledged + 3; offset++) begin
      logic [31:0] written = 32'hC3C3_0000 | 32'(offset);
      ack_class_e kind;
      align_reg_clk(phases[offset % 3]);
      regack_case(0, offset, REG_SCRATCH, written, kind);
      counts[0][kind]++;
      if (kind == ACK_DURING && ack_rise_time <= core_fall_time + 3.0 * REG_PERIOD_NS)
        soon++;
      reg_read(REG_SCRATCH, value);
      case (kind)
        ACK_BEFORE, ACK_DURING:
          if (value !== 0)
            fail($sformatf("SCRATCH reads %08h after a core reset %0d clk cycles into its write of %08h, whose reg_ack rose %0.1f ns after rst_n fell, expected 0",
                           value, offset, written, ack_rise_time - core_fall_time));
        ACK_AFTER:
          if (value !== written)
            fail($sformatf("SCRATCH reads %08h after a core reset %0d clk cycles into its write, whose reg_ack came only after the reset, expected %08h",
                           value, offset, written));
        default:
          if (value !== 0 && value !== written)
            fail($sformatf("SCRATCH reads %08h after a core reset %0d clk cycles into its write of %08h", value, offset, written));
      endcase
    end
    host_watch = 0;

    $display("held writes: %0d acknowledged before rst_n fell, %0d during the reset, %0d after it, %0d either",
             counts[1][ACK_BEFORE], counts[1][ACK_DURING], counts[1][ACK_AFTER], counts[1][ACK_EITHER]);
    $display("dropped writes: %0d acknowledged before rst_n fell, %0d during the reset (%0d within 3 reg_clk cycles), %0d after it, %0d either",
             counts[0][ACK_BEFORE], counts[0][ACK_DURING], soon, counts[0][ACK_AFTER], counts[0][ACK_EITHER]);
    if (soon == 0)
      fail("no dropped write had its reg_ack rise within 3 reg_clk cycles after rst_n fell");
    if (counts[0][ACK_AFTER] == 0)
      fail("no dropped write was acknowledged only after the reset");
    audit();
  endtask

  // TEST: REGISTER WORDS SETTLING AFTER THE REQUEST
  // reg_req rises 1 ps after the reg_clk edge, the least delay the simulator can give that leaves
  // the edge's own sampling before it. reg_we, reg_addr and reg_wdata take their own values
  // settle_ns after the edge and hold the earlier words until then.
  task automatic skewed_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input real settle_ns,
                               output logic [31:0] rdata);
    int waited;
    host_busy = 1;
    @(posedge reg_clk);
    #(0.001);
    reg_req = 1'b1;
    host_req_cycle = cycle;
    #(settle_ns - 0.001);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register request to %03h not acknowledged", addr));
    rdata = reg_rdata;
    #(DRIVE_NS);
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request to %03h fell", addr));
    host_busy = 0;
  endtask

  task automatic test_regwords();
    real settles[2] = '{4.0, 5.0};    // the input budget, and the budget with 1 ns inside the block
    logic [11:0] targets[$];
    logic [31:0] masks[$];
    logic [31:0] stored[$];
    int accesses = 0;

    // SCRATCH and WAY_NEXT of lanes 0 and 2, always with the valid bit clear so that no run gets credits
    targets.push_back(REG_SCRATCH);
    masks.push_back(32'hFFFF_FFFF);
    for (int w = 0; w < WAYS; w++) begin
      targets.push_back(lane_reg(0, WAY_NEXT + w));
      masks.push_back(32'h0000_1FFF);
    end
    targets.push_back(lane_reg(2, WAY_NEXT + 1));
    masks.push_back(32'h0000_1FFF);
    foreach (targets[t]) begin
      logic [31:0] value;
      reg_read(targets[t], value);
      stored.push_back(value);
    end

    for (int settle = 0; settle < 2; settle++) begin
      for (int phase = 0; phase < 6; phase++) begin
        align_reg_clk(0.2 * phase);
        for (int i = 0; i < 8; i++) begin
          int t = rand_below(targets.size());
          bit we = (i % 2 == 0) || chance(500);
          logic [31:0] data = 32'(rand64()) & 32'h7FFF_FFFF;
          logic [31:0] value;

          // Early words: the previous access's, or a write of another register
          if (i % 4 != 1 || reg_addr == targets[t]) begin
            int other = (t + 1 + rand_below(targets.size() - 1)) % targets.size();
            reg_we = 1'b1;
            reg_addr = targets[other];
            reg_wdata = 32'(rand64()) & 32'h7FFF_FFFF;
          end

          skewed_access(we, targets[t], data, settles[settle], value);
          accesses++;
          if (we) begin
            stored[t] = data & masks[t];
          end else if (value !== stored[t]) begin
            fail($sformatf("read of %03h with its words settling %0.1f ns after reg_req (reg_clk %0.1f ns after clk) returns %08h, expected %08h",
                           targets[t], settles[settle], 0.2 * phase, value, stored[t]));
          end
        end
      end

      foreach (targets[t]) begin
        logic [31:0] value;
        reg_read(targets[t], value);
        if (value !== stored[t])
          fail($sformatf("%03h reads %08h after writes with their words settling %0.1f ns after reg_req, expected %08h",
                         targets[t], value, settles[settle], stored[t]));
      end
    end
    $display("regwords: %0d accesses with late words", accesses);

    foreach (targets[t])
      reg_write(targets[t], 0);
    audit();
  endtask

  // RUN SEQUENCE
  initial begin
    wait (bench_ready);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_OFFSET_NS);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(RESET_OFFSET_NS);
        rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "ties":         test_ties();
      "lengths":      test_lengths();
      "errors": begin
        test_errors();
        test_stale_credits();
      end
      "backpressure": test_backpressure();
      "passes":       test_passes();
      "registers": begin
        test_registers();
        test_regwords();
      end
      "resets":       test_resets();
      "regreset": begin
        test_regreset();
        test_regack();
      end
      "aborts": begin
        test_aborts();
        test_abort_held();
        test_lane_discard();
      end
      "abort_held":   test_abort_held();
      "stale_credits": test_stale_credits();
      "run_reuse":    test_run_reuse();
      "lane_discard": test_lane_discard();
      "regack":       test_regack();
      "regwords":     test_regwords();
      "credits": begin
        test_credits();
        test_run_reuse();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // STALL BOUNDS
  srm_stall_monitor #(.NAME("ing_tready"), .LIMIT(13)) ingress_stall (.clk(clk), .rst_n(rst_n), .ready(ing_tready));
  srm_stall_monitor #(.NAME("feed_ready"), .LIMIT(105)) feed_stall (.clk(lane_clk), .rst_n(lane_rst_n), .ready(lane_feed_ready));

endmodule
