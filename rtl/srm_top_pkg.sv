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

  // Lowest request at or above the pointer, else the lowest request, else 0. Both searches are
  // trees of (valid, index) pairs, so the depth grows with the log of the request width.
  function automatic int round_robin(input logic [127:0] requests, input int pointer);
    logic [127:0]     upper;
    logic [127:0]     upper_valid;
    logic [127:0]     any_valid;
    logic [6:0]       upper_index [128];
    logic [6:0]       any_index [128];

    for (int i = 0; i < 128; i++) begin
      upper[i] = requests[i] & i >= pointer;
      upper_valid[i] = upper[i];
      any_valid[i] = requests[i];
      upper_index[i] = 7'(i);
      any_index[i] = 7'(i);
    end

    for (int width = 64; width >= 1; width /= 2) begin
      for (int i = 0; i < width; i++) begin
        upper_index[i] = upper_valid[2 * i] ? upper_index[2 * i] : upper_index[2 * i + 1];
        upper_valid[i] = upper_valid[2 * i] | upper_valid[2 * i + 1];
        any_index[i] = any_valid[2 * i] ? any_index[2 * i] : any_index[2 * i + 1];
        any_valid[i] = any_valid[2 * i] | any_valid[2 * i + 1];
      end
    end

    if (upper_valid[0])
      round_robin = int'(upper_index[0]);
    else if (any_valid[0])
      round_robin = int'(any_index[0]);
    else
      round_robin = 0;
  endfunction

  // The same choice as a one-hot word, all zero without a request. Each bit looks for a request
  // below it through a log-depth prefix OR.
  function automatic logic [127:0] round_robin_grant(input logic [127:0] requests, input int pointer);
    logic [127:0] upper;
    logic [127:0] upper_below;
    logic [127:0] any_below;

    for (int i = 0; i < 128; i++)
      upper[i] = requests[i] & i >= pointer;
    upper_below = upper << 1;
    any_below = requests << 1;
    for (int distance = 1; distance < 128; distance *= 2) begin
      upper_below = upper_below | (upper_below << distance);
      any_below = any_below | (any_below << distance);
    end

    round_robin_grant = |upper ? upper & ~upper_below : requests & ~any_below;
  endfunction

endpackage
