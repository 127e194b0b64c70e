// Link register above a lane, and the lane's release outputs registered.
module srm_link
  import srm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic                  in_valid,
  input  logic [255:0]          in_data,
  input  logic [FIELD_BITS-1:0] in_fields,
  output logic                  free,           // a word can be loaded in this cycle

  output logic         feed_valid,
  input  logic         feed_ready,
  output logic [255:0] feed_data,
  output logic [3:0]   feed_way,
  output logic [2:0]   feed_word,
  output logic [4:0]   feed_count,
  output logic         feed_eor,
  output logic         feed_last,
  output logic         feed_tag,
  output logic [6:0]   feed_run,

  input  logic                rel_page_valid,
  input  logic [3:0]          rel_page_way,
  input  logic                rel_pass,
  output logic                page_release,
  output logic [WAY_BITS-1:0] page_release_way,
  output logic                pass_start
);

  // LINK REGISTER
  logic [FIELD_BITS-1:0] fields;
  logic                  pop;
  logic                  output_clk;

  assign pop = feed_valid & feed_ready;
  assign free = !feed_valid | feed_ready;

  srm_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    feed_data <= in_data;
    fields <= in_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= in_valid | (feed_valid & !pop);
    end
  end

  assign feed_word = fields[WAY_BITS+17 -: 3];
  assign feed_last = fields[WAY_BITS+14];
  assign feed_way = 4'(fields[WAY_BITS+13 : 14]);
  assign feed_run = fields[13:7];
  assign feed_count = fields[6:2];
  assign feed_eor = fields[1];
  assign feed_tag = fields[0];

  // LANE RELEASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_release <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      page_release <= rel_page_valid;
      pass_start <= rel_pass;
    end
  end

  always_ff @(posedge clk) begin
    page_release_way <= rel_page_way[WAY_BITS-1:0];
  end

endmodule
