// Tile buffer banks and write queues

module latur_sc_tile_buffer (
  input  logic            clk,
  input  logic            reset,

  // tile loader beats
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [1:0]      wr_pair,
  input  logic [7:0]      wr_addr,
  input  logic [127:0]    wr_data,
  output logic [1:0]      half_queued,

  // queue heads to the address stage
  output logic [7:0]      queue_nonempty,
  output logic [7:0]      queue_full,
  output logic [7:0][7:0] queue_address,
  input  logic [7:0]      queue_pop,

  // bank address registers
  input  logic [7:0]      bank_enable,
  input  logic [7:0]      bank_write,
  input  logic [7:0][7:0] bank_address,

  // read words to the gather network
  output logic [7:0][63:0] bank_read_data
);

  logic [7:0][63:0] queue_data;
  logic [7:0][63:0] write_data_q;
  logic [7:0][1:0]  bank_half_queued;
  logic [7:0]       push;

  // Accept a beat when both queues of its pair have room
  assign wr_ready = !queue_full[{wr_pair, 1'b0}] && !queue_full[{wr_pair, 1'b1}];

  always_comb begin
    for (int k = 0; k < 8; k++)
      push[k] = wr_valid && wr_ready && wr_pair == k[2:1];
  end

  // Take the queue head every cycle so that it stands at the macro in its write cycle
  always_ff @(posedge clk) begin
    write_data_q <= queue_data;
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    latur_sc_write_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .push         (push[k]),
      .push_address (wr_addr),
      .push_data    (wr_data[64 * (k % 2) +: 64]),
      .pop          (queue_pop[k]),
      .nonempty     (queue_nonempty[k]),
      .full         (queue_full[k]),
      .head_address (queue_address[k]),
      .head_data    (queue_data[k]),
      .half_queued  (bank_half_queued[k])
    );

    latur_sc_sram u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[k]),
      .write_enable (bank_write[k]),
      .address      (bank_address[k]),
      .write_data   (write_data_q[k]),
      .read_data    (bank_read_data[k])
    );
  end

  // Combine the halves still queued
  always_comb begin
    half_queued = '0;
    for (int k = 0; k < 8; k++)
      half_queued |= bank_half_queued[k];
  end

endmodule
