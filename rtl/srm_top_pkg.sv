// Sizes and the round-robin choice shared by the units of the top level.
package srm_top_pkg;

  localparam int LANES = 4;
  localparam int WAYS = 6;
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int PAGE_SHARE = 64 / WAYS;
  localparam int PAGE_BITS = $clog2(PAGE_SHARE + 1);
  localparam int CREDIT_BITS = $clog2(PAGE_SHARE + 2);
  localparam int POOL_CREDITS = 32;
  localparam int SENDERS = 64;
  localparam int SLOTS = 128;
  localparam int FIELD_BITS = 3 + 1 + WAY_BITS + 7 + 5 + 1 + 1;  // word, last, way, run, count, end of run, tag

  // Lowest request at or above the pointer, else the lowest request.
  function automatic int round_robin(input logic [127:0] requests, input int pointer);
    logic [127:0] upper;

    round_robin = 0;
    for (int i = 127; i >= 0; i--)
      if (requests[i])
        round_robin = i;
    for (int i = 0; i < 128; i++)
      upper[i] = requests[i] & i >= pointer;
    for (int i = 127; i >= 0; i--)
      if (upper[i])
        round_robin = i;
  endfunction

endpackage
