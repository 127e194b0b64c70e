// Reference model of the shuffle receive merger as seen at its ports.
package srm_ref_pkg;

  // SIZES
  localparam int SENDERS      = 64;
  localparam int LANES        = 4;
  localparam int WAYS         = 6;
  localparam int PAGE_SHARE   = 64 / WAYS;
  localparam int SLOTS        = 128;
  localparam int POOL_CREDITS = 32;
  localparam int SEND_AHEAD   = 7;    // sequences sent and not acknowledged
  localparam int HELD_MAX     = 6;    // offsets 1 to 6 beyond the next release
  localparam int EGRESS_DELAY = 4;    // eligible to egrN_tvalid

  // GLOBAL REGISTERS
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_SCRATCH        = 12'h001;
  localparam logic [11:0] REG_STATUS         = 12'h002;
  localparam logic [11:0] REG_FRAGMENTS      = 12'h004;
  localparam logic [11:0] REG_NULL_FRAGMENTS = 12'h005;
  localparam logic [11:0] REG_DROP_DUPLICATE = 12'h006;
  localparam logic [11:0] REG_DROP_WINDOW    = 12'h007;
  localparam logic [11:0] REG_DROP_LENGTH    = 12'h008;
  localparam logic [11:0] REG_DROP_FULL      = 12'h009;
  localparam logic [11:0] REG_POOL           = 12'h010;

  // LANE REGISTER OFFSETS
  localparam int LANE_CTRL    = 'h00;
  localparam int LANE_STATUS  = 'h01;
  localparam int PASS_COUNT   = 'h02;
  localparam int RECORD_COUNT = 'h03;
  localparam int STAGED_PAGES = 'h04;
  localparam int WAY_NEXT     = 'h10;
  localparam int WAY_CURRENT  = 'h20;
  localparam int RUN_SELECT   = 'h40;
  localparam int RUN_RECORDS  = 'h41;
  localparam int RUN_STATE    = 'h42;

  localparam logic [31:0] ID_VALUE          = 32'h53524D01;
  localparam logic [31:0] LANE_STATUS_IDLE  = 32'(WAYS) << 8;
  localparam logic [31:0] CTRL_ARM          = 32'h1;
  localparam logic [31:0] CTRL_ABORT        = 32'h2;

  function automatic logic [11:0] lane_reg(int lane, int offset);
    return 12'(32'h100 + 32'h100 * lane + offset);
  endfunction

  function automatic logic [31:0] way_word(int sender, int run);
    return {1'b1, 18'd0, 6'(sender), 7'(run)};
  endfunction

  // HEADER FIELDS
  function automatic logic [36:0] make_header(int sender, int seq, int lane, int run, int count, bit eor);
    logic [36:0] header;
    header[5:0]   = 6'(sender);
    header[21:6]  = 16'(seq);
    header[23:22] = 2'(lane);
    header[30:24] = 7'(run);
    header[35:31] = 5'(count);
    header[36]    = eor;
    return header;
  endfunction

  function automatic int header_sender(logic [36:0] header); return int'(header[5:0]);   endfunction
  function automatic int header_seq(logic [36:0] header);    return int'(header[21:6]);  endfunction
  function automatic int header_lane(logic [36:0] header);   return int'(header[23:22]); endfunction
  function automatic int header_run(logic [36:0] header);    return int'(header[30:24]); endfunction
  function automatic int header_count(logic [36:0] header);  return int'(header[35:31]); endfunction

  function automatic int beats_for(int count);
    return (count + 3) / 4;
  endfunction

  function automatic logic [63:0] record_key(logic [127:0] rec);
    return rec[127:64];
  endfunction

  // CREDIT RETURN WORDS
  typedef enum int {WORD_GRANT, WORD_ACK, WORD_BAD} word_kind_e;

  typedef struct {
    word_kind_e kind;
    int sender;
    int lane;
    int run;
    int count;
    int seq;
  } credit_word_t;

  function automatic credit_word_t decode_credit(logic [31:0] word);
    credit_word_t c;
    c.sender = int'(word[29:24]);
    c.lane   = int'(word[23:22]);
    c.run    = int'(word[21:15]);
    c.count  = int'(word[3:0]);
    c.seq    = int'(word[15:0]);
    if (word[31:30] == 2'b01 && word[14:4] == '0 && word[3:0] != '0)
      c.kind = WORD_GRANT;
    else if (word[31:30] == 2'b10 && word[23:16] == '0)
      c.kind = WORD_ACK;
    else
      c.kind = WORD_BAD;
    return c;
  endfunction

  // RUNS AND FRAGMENTS
  class srm_run;
    int uid;
    int lane;
    int number;
    int sender;
    int way;
    int pass_uid;
    logic [127:0] records[$];
    int frag_first[$];
    int frag_count[$];
    int next_frag;          // next fragment to send with a new sequence
    int send_limit;         // fragments that may be sent so far
    int credits;            // held by the sender
    int acked;              // fragments acknowledged
    bit needs_credit;       // cleared for a run on no way
    bit stopped;            // aborted, sends nothing new
    bit eor_sent;

    function new(int uid, int lane, int number, int sender);
      this.uid = uid;
      this.lane = lane;
      this.number = number;
      this.sender = sender;
      this.way = -1;
      this.pass_uid = -1;
      this.next_frag = 0;
      this.send_limit = 1 << 30;
      this.credits = 0;
      this.acked = 0;
      this.needs_credit = 1;
      this.stopped = 0;
      this.eor_sent = 0;
    endfunction

    function int fragments();
      return frag_count.size();
    endfunction

    function bit has_new();
      return !stopped && next_frag < frag_count.size() && next_frag < send_limit &&
             (credits > 0 || !needs_credit);
    endfunction

    function bit finished();
      return acked == frag_count.size();
    endfunction

    // Cut the records into fragments, every one of count records but the last.
    function void cut_fixed(int count);
      int first = 0;
      while (first < records.size()) begin
        int n = (records.size() - first < count) ? records.size() - first : count;
        frag_first.push_back(first);
        frag_count.push_back(n);
        first += n;
      end
    endfunction

    function void add_fragment(int count);
      int first = 0;
      if (frag_first.size() > 0)
        first = frag_first[frag_first.size() - 1] + frag_count[frag_count.size() - 1];
      frag_first.push_back(first);
      frag_count.push_back(count);
    endfunction
  endclass

  class srm_fragment;
    srm_run run;
    int index;
    int seq;                // not wrapped
    int last_sent;
    int sends;

    function new(srm_run run, int index, int seq);
      this.run = run;
      this.index = index;
      this.seq = seq;
      this.last_sent = 0;
      this.sends = 0;
    endfunction

    function int count();
      return run.frag_count[index];
    endfunction

    function bit eor();
      return index == run.frag_count.size() - 1;
    endfunction

    function logic [36:0] header();
      return make_header(run.sender, seq, run.lane, run.number, count(), eor());
    endfunction

    function logic [127:0] record_at(int i);
      return run.records[run.frag_first[index] + i];
    endfunction
  endclass

  // SENDER
  class srm_sender;
    int id;
    int next_seq;
    int last_ack;
    int turn;
    bit paused;
    srm_fragment outstanding[$];
    srm_run runs[$];
    srm_run known[int];     // by lane * 128 + run

    function new(int id);
      this.id = id;
      reset();
    endfunction

    function void reset();
      next_seq = 0;
      last_ack = -1;
      turn = 0;
      paused = 0;
      outstanding.delete();
      runs.delete();
      known.delete();
    endfunction

    function void add_run(srm_run run);
      runs.push_back(run);
      known[run.lane * 128 + run.number] = run;
    endfunction

    function bit can_send_new();
      if (paused || next_seq > last_ack + SEND_AHEAD)
        return 0;
      foreach (runs[i])
        if (runs[i].has_new())
          return 1;
      return 0;
    endfunction

    // New sequence on the next run in turn that holds a credit
    function srm_fragment send_new(int now);
      for (int k = 0; k < runs.size(); k++) begin
        int i = (turn + k) % runs.size();
        srm_run run = runs[i];
        if (run.has_new()) begin
          srm_fragment frag = new(run, run.next_frag, next_seq);
          next_seq++;
          run.next_frag++;
          if (run.needs_credit)
            run.credits--;
          if (frag.eor()) begin
            run.credits = 0;
            run.eor_sent = 1;
          end
          frag.last_sent = now;
          frag.sends = 1;
          outstanding.push_back(frag);
          turn = (i + 1) % runs.size();
          return frag;
        end
      end
      return null;
    endfunction

    function srm_fragment resend_due(int now, int timeout);
      foreach (outstanding[i])
        if (now - outstanding[i].last_sent > timeout) begin
          outstanding[i].last_sent = now;
          outstanding[i].sends++;
          return outstanding[i];
        end
      return null;
    endfunction

    // A grant goes to the oldest run of that number that is not yet acknowledged through its end.
    // Between sending that run's end-of-run fragment and the acknowledgement that covers it, the
    // grant is for the ended run and is dropped.
    function bit grant(int lane, int run_number, int count);
      srm_run run;
      if (!known.exists(lane * 128 + run_number))
        return 0;
      run = known[lane * 128 + run_number];
      foreach (runs[i])
        if (runs[i].lane == lane && runs[i].number == run_number && !runs[i].stopped) begin
          run = runs[i];
          break;
        end
      if (!run.eor_sent && !run.stopped)
        run.credits += count;
      return 1;
    endfunction

    // Returns the acknowledged sequence unwrapped, or -2 when it does not fit
    function int acknowledge(int seq16);
      int ack = last_ack + 1 + ((seq16 - (last_ack + 1)) & 32'hFFFF);
      if (ack > next_seq - 1)
        return -2;
      last_ack = ack;
      while (outstanding.size() > 0 && outstanding[0].seq <= ack) begin
        outstanding[0].run.acked++;
        outstanding.pop_front();
      end
      prune();
      return ack;
    endfunction

    // Drop runs that are done, or stopped with nothing left to acknowledge
    function void prune();
      for (int i = runs.size() - 1; i >= 0; i--) begin
        bit waiting = 0;
        foreach (outstanding[k])
          if (outstanding[k].run == runs[i])
            waiting = 1;
        if (runs[i].finished() || (runs[i].stopped && !waiting))
          runs.delete(i);
      end
    endfunction

    function int lane_credits(int lane);
      int total = 0;
      foreach (runs[i])
        if (runs[i].lane == lane)
          total += runs[i].credits;
      return total;
    endfunction

    function bit idle();
      return outstanding.size() == 0;
    endfunction
  endclass

  // PASS AND MERGE ORDER
  class srm_pass;
    int uid;
    int lane;
    srm_run way_run[WAYS];
    logic [127:0] order[$];
    int emitted;
    int first_cycle;
    int last_cycle;
    int armed_cycle;        // ARM acknowledged, -1 before
    int truncate;           // records expected after an abort, -1 for the whole pass
    bit abort_any;          // abort point not known, any prefix ends it

    function new(int uid, int lane);
      this.uid = uid;
      this.lane = lane;
      this.emitted = 0;
      this.first_cycle = -1;
      this.last_cycle = -1;
      this.armed_cycle = -1;
      this.truncate = -1;
      this.abort_any = 0;
    endfunction

    // Repeatedly take the smallest (out, key, way) over the heads of the ways
    function void predict();
      int position[WAYS];
      order.delete();
      foreach (position[w])
        position[w] = 0;
      forever begin
        int best = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (way_run[w] == null || position[w] >= way_run[w].records.size())
            continue;
          if (best < 0 || record_key(way_run[w].records[position[w]]) <
                          record_key(way_run[best].records[position[best]]))
            best = w;
        end
        if (best < 0)
          break;
        order.push_back(way_run[best].records[position[best]]);
        position[best]++;
      end
    endfunction

    function int expected_size();
      return (truncate >= 0) ? truncate : order.size();
    endfunction
  endclass

  // SEQUENCE TRACKER AND INGRESS FRAMING
  typedef enum int {
    DECIDE_ACCEPT, DECIDE_NULL, DECIDE_DUPLICATE, DECIDE_WINDOW, DECIDE_LENGTH, DECIDE_FULL
  } decision_e;

  typedef struct {
    bit        header;
    bit        frame_end;
    bit        passed;
    decision_e decision;
    logic [36:0] fields;
    int        beats;
    int        released;
  } beat_result_t;

  class srm_tracker;
    int expected[SENDERS];          // next sequence to release, not wrapped
    bit held[SENDERS][HELD_MAX+1];
    int unsigned fragments;
    int unsigned null_fragments;
    int unsigned drop_duplicate;
    int unsigned drop_window;
    int unsigned drop_length;
    int unsigned drop_full;
    bit in_frame;
    logic [36:0] fields;
    decision_e decision;
    int beats;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (expected[s]) begin
        expected[s] = 0;
        for (int k = 0; k <= HELD_MAX; k++)
          held[s][k] = 0;
      end
      clear_counters();
      in_frame = 0;
      beats = 0;
    endfunction

    function void clear_counters();
      fragments = 0;
      null_fragments = 0;
      drop_duplicate = 0;
      drop_window = 0;
      drop_length = 0;
      drop_full = 0;
    endfunction

    function int distance(logic [36:0] header);
      int sender = header_sender(header);
      return (header_seq(header) - expected[sender]) & 32'hFFFF;
    endfunction

    // Header decisions, first match wins
    function decision_e judge(logic [36:0] header, bit on_way, bit full);
      int sender = header_sender(header);
      int d = distance(header);
      int count = header_count(header);
      if (d >= 'h8000 || (d >= 1 && d <= HELD_MAX && held[sender][d]))
        return DECIDE_DUPLICATE;
      if (d >= SEND_AHEAD)
        return DECIDE_WINDOW;
      if (count == 0 || count > 16)
        return DECIDE_LENGTH;
      if (!on_way)
        return DECIDE_NULL;
      if (full)
        return DECIDE_FULL;
      return DECIDE_ACCEPT;
    endfunction

    // A fragment that passed its beat check; returns the fragments released
    function int record_passed(logic [36:0] header);
      int sender = header_sender(header);
      int d = distance(header);
      int released = 0;
      if (d != 0) begin
        held[sender][d] = 1;
        return 0;
      end
      forever begin
        bit follows = held[sender][1];
        for (int k = 1; k < HELD_MAX; k++)
          held[sender][k] = held[sender][k+1];
        held[sender][HELD_MAX] = 0;
        expected[sender]++;
        released++;
        if (!follows)
          break;
      end
      return released;
    endfunction

    // One beat transferred on ingress. on_way and full matter on a header beat only.
    function beat_result_t beat(logic [36:0] tuser, bit tlast, bit on_way, bit full);
      beat_result_t result;
      result.header = !in_frame;
      result.frame_end = tlast;
      result.passed = 0;
      result.released = 0;
      if (!in_frame) begin
        in_frame = 1;
        fields = tuser;
        beats = 0;
        decision = judge(tuser, on_way, full);
        case (decision)
          DECIDE_DUPLICATE: drop_duplicate++;
          DECIDE_WINDOW:    drop_window++;
          DECIDE_LENGTH:    drop_length++;
          DECIDE_FULL:      drop_full++;
          default: ;
        endcase
      end
      beats++;
      result.decision = decision;
      result.fields = fields;
      result.beats = beats;
      if (tlast) begin
        in_frame = 0;
        if (decision == DECIDE_ACCEPT || decision == DECIDE_NULL) begin
          if (beats == beats_for(header_count(fields))) begin
            result.passed = 1;
            if (decision == DECIDE_ACCEPT)
              fragments++;
            else
              null_fragments++;
            result.released = record_passed(fields);
          end else begin
            drop_length++;
          end
        end
      end
      return result;
    endfunction
  endclass

endpackage
