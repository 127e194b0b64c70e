// Ingress skid buffer and ingress register.
module srm_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [511:0] ing_tdata,
  input  logic [36:0]  ing_tuser,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  input  logic       advance,         // the skid head may move into the ingress register
  output logic       head_valid,
  output logic [5:0] read_sender,     // sender whose state the beat at the skid head needs

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [36:6]  beat_user,
  output logic [5:0]   beat_sender,     // sender of the fragment that the ingress register holds
  output logic [511:0] beat_data
);

  // SKID BUFFER
  logic [549:0] entry [2];
  logic [1:0]   entry_clk;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         take;
  logic         move;
  logic [549:0] head;
  logic         head_first;
  logic [5:0]   fragment_sender;
  logic [1:0]   count_next;

  assign take = ing_tvalid & ing_tready;
  assign head_valid = count != 2'd0;
  assign move = head_valid & advance;
  assign head = entry[read_pointer];
  assign count_next = count + 2'(take) - 2'(move);

  for (genvar i = 0; i < 2; i++) begin : g_entry
    srm_clock_gate u_gate (
      .clk     (clk),
      .enable  (take & (write_pointer == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [549:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {ing_tlast, ing_tuser, ing_tdata};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ing_tready <= 1'b0;
      head_first <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ move;
      count <= count_next;
      ing_tready <= count_next != 2'd2;
      if (move)
        head_first <= head[549];
    end
  end

  // SENDER FOR THE STATE READ
  always_ff @(posedge clk) begin
    if (move & head_first)
      fragment_sender <= head[517:512];
  end

  assign read_sender = head_first ? head[517:512] : fragment_sender;
  assign beat_sender = fragment_sender;

  // INGRESS REGISTER
  logic beat_clk;

  srm_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= head_first;
    beat_last <= head[549];
    beat_user <= head[548:518];
    beat_data <= head[511:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= move;
  end

endmodule
