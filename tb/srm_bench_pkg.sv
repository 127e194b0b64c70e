// Transport frames and stimulus helpers of the srm_top testbench.
package srm_bench_pkg;

  import srm_ref_pkg::*;

  // One copy of a fragment, or a forged frame, as the transport puts it on ingress
  class srm_transmission;
    srm_fragment frag;        // null for a forged frame
    logic [36:0] fields;
    int beats;                // beats on the bus
    int tlast_beat;           // beat that carries ing_tlast, -1 for none
    int ready;                // first cycle it may go
    bit hold;                 // kept back until the test lets it go

    function new(srm_fragment frag, logic [36:0] fields, int beats, int ready);
      this.frag = frag;
      this.fields = fields;
      this.beats = beats;
      this.tlast_beat = beats - 1;
      this.ready = ready;
      this.hold = 0;
    endfunction

    function srm_transmission copy(int ready);
      srm_transmission other = new(frag, fields, beats, ready);
      other.tlast_beat = tlast_beat;
      return other;
    endfunction
  endclass

  // KEY PATTERNS
  typedef enum int {KEYS_RANDOM, KEYS_EQUAL, KEYS_ONES, KEYS_FEW, KEYS_LOW, KEYS_HIGH, KEYS_TO_ONES} key_pattern_e;

  // FRAGMENT CUTS
  typedef enum int {CUT_FULL, CUT_FIXED, CUT_RANDOM} cut_e;

  function automatic logic [127:0] make_record(logic [63:0] key, int uid, int index);
    return {key, 8'hA5, 24'(uid), 32'(index)};
  endfunction

  function automatic int record_uid(logic [127:0] rec);
    return int'(rec[55:32]);
  endfunction

endpackage
