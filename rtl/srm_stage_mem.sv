// Staging SRAMs of a lane with arbitration between link writes and refills.
module srm_stage_mem #(
  parameter int WAYS = 6
) (
  input  logic                  clk,
  input  logic [WAYS-1:0]       refill_want,
  input  logic [WAYS-1:0][7:0]  refill_addr,
  output logic [WAYS-1:0]       refill_grant,
  input  logic                  write_valid,
  input  logic                  write_pair,
  input  logic [7:0]            write_addr,
  input  logic [255:0]          write_data,
  output logic                  write_fire,
  output logic [3:0][127:0]     read_data
);

  logic       refill;
  logic [7:0] read_addr;

  // REFILL ARBITER
  // A refill takes all four SRAMs and holds the write stage for the cycle.
  assign refill = |refill_want;
  assign refill_grant = refill_want & ~(refill_want - 1'b1);
  assign write_fire = write_valid && !refill;

  always_comb begin
    read_addr = '0;
    for (int way = 0; way < WAYS; way++)
      read_addr = read_addr | ({8{refill_grant[way]}} & refill_addr[way]);
  end

  // SRAM BANKS
  // Record i of a page is in bank i mod 4, so a link word writes one pair.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    srm_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (refill || (write_fire && write_pair == bank[1])),
      .we    (!refill),
      .addr  (refill ? read_addr : write_addr),
      .wdata (write_data[128 * (bank % 2) +: 128]),
      .rdata (read_data[bank])
    );
  end

endmodule
