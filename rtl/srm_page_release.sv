// Fetch and release pointers of each way's staging pages, released in fill order.
module srm_page_release #(
  parameter int WAYS = 6,
  localparam int PAGES = 64 / WAYS,
  localparam int SLOT_BITS = $clog2(PAGES)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tag,
  input  logic [WAYS-1:0]                flush,          // discard pages of the current tag
  input  logic [WAYS-1:0]                page_done,
  input  logic [WAYS-1:0]                page_staged,
  input  logic [WAYS-1:0]                page_complete,
  input  logic [WAYS-1:0]                page_tag,
  output logic [WAYS-1:0][SLOT_BITS-1:0] fetch_slot,
  output logic [WAYS-1:0]                fetch_wrap,
  output logic [WAYS-1:0]                flush_step,
  output logic                           rel_page_valid,
  output logic [3:0]                     rel_page_way
);

  logic [WAYS-1:0][SLOT_BITS-1:0] release_slot;
  logic [WAYS-1:0]                release_wrap;
  logic [WAYS-1:0]                pending;
  logic [WAYS-1:0]                pick;
  logic [3:0]                     pick_way;

  // FLUSH
  assign flush_step = flush & page_staged & page_complete & ~(page_tag ^ {WAYS{tag}});

  // POINTERS
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_slot[way] <= '0;
        fetch_wrap[way] <= 1'b0;
      end else if (page_done[way] || flush_step[way]) begin
        if (fetch_slot[way] == SLOT_BITS'(PAGES - 1)) begin
          fetch_slot[way] <= '0;
          fetch_wrap[way] <= !fetch_wrap[way];
        end else begin
          fetch_slot[way] <= fetch_slot[way] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_slot[way] <= '0;
        release_wrap[way] <= 1'b0;
      end else if (pick[way]) begin
        if (release_slot[way] == SLOT_BITS'(PAGES - 1)) begin
          release_slot[way] <= '0;
          release_wrap[way] <= !release_wrap[way];
        end else begin
          release_slot[way] <= release_slot[way] + 1'b1;
        end
      end
    end

    assign pending[way] = release_slot[way] != fetch_slot[way] || release_wrap[way] != fetch_wrap[way];
  end

  // RELEASE PORT
  assign pick = pending & ~(pending - 1'b1);

  always_comb begin
    pick_way = '0;
    for (int way = 0; way < WAYS; way++)
      pick_way = pick_way | ({4{pick[way]}} & 4'(way));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_page_valid <= 1'b0;
    else
      rel_page_valid <= |pending;
  end

  always_ff @(posedge clk) begin
    rel_page_way <= pick_way;
  end

endmodule
