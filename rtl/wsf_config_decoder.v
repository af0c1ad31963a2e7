// Configuration decoder: applies fabric-top registers and turns tile
// configuration beats into ring flits for ring stop 0. A FLOW_TABLE write is
// issued at the edge that takes the beat from the distributor, and beats for
// targets 9 to 14 are dropped there. One tile flit is held at a time and offered
// in every cycle until it is taken. The next beat is accepted only in the cycle
// after a take, so two configuration flits never enter in consecutive cycles.
module wsf_config_decoder (
  input  wire        clk,
  input  wire        reset,
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  output wire        beat_ready,
  output wire        table_write,
  output wire [5:0]  table_index,
  output wire [4:0]  table_entry,
  output wire [79:0] config_flit,
  input  wire        config_taken
);

  reg        held;
  reg [2:0]  flit_target;
  reg        flit_broadcast;
  reg [7:0]  flit_address;
  reg [31:0] flit_data;
  reg [3:0]  broadcast_flight;

  // Beat decode
  wire [3:0] target = beat_data[63:60];
  wire [7:0] address = beat_data[59:52];
  wire       for_tile = ~target[3] | (target == 4'd8);
  wire       accept_flit = beat_valid & for_tile & ~held;
  wire [19:0] unused_beat_bits = beat_data[51:32];

  assign beat_ready = ~for_tile | ~held;
  assign table_write = beat_valid & (target == 4'd15) & (address[7:6] == 2'b00);
  assign table_index = address[5:0];
  assign table_entry = beat_data[4:0];

  // Offer rule
  // Tile 0 takes its broadcast copy when the flit returns to stop 0, eight
  // cycles after it entered, while a unicast for tile 0 enters stop 0's
  // neighbour eject register directly. That unicast waits out the broadcast's
  // loop to keep tile 0 in stream order. A broadcast carries destination 0, and
  // source and core are 0.
  wire for_tile_zero = ~flit_broadcast & (flit_target == 3'd0);
  wire offer = held & ~(for_tile_zero & (broadcast_flight != 4'd0));

  // Flit register
  always @(posedge clk) begin
    if (accept_flit) begin
      flit_target <= target[2:0];
      flit_broadcast <= target[3];
      flit_address <= address;
      flit_data <= beat_data[31:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      broadcast_flight <= 4'd0;
    end else begin
      held <= accept_flit | (held & ~config_taken);
      if (config_taken & flit_broadcast)
        broadcast_flight <= 4'd8;
      else if (broadcast_flight != 4'd0)
        broadcast_flight <= broadcast_flight - 4'd1;
    end
  end

  // Flit to ring stop 0
  assign config_flit = {offer, 2'd3, flit_target, 3'd0, 2'd0, flit_broadcast, 4'd0, 4'd0, flit_address, 20'd0, flit_data};

endmodule
