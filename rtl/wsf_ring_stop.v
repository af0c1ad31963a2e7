// Ring stop k holds the ring register toward stop k+1, the eject register for the
// flits that came round the ring to tile k, and the neighbour eject register for
// the flits that tile k-1 sends to tile k. Each cycle the upstream slot is ejected,
// removed or passed on, and the ring_out flit of tile k-1 is taken in the same
// cycle, into the neighbour eject register when it is for tile k and otherwise into
// a usable slot. A flit that waits 16 cycles for a slot makes the stop mark the next
// passing flit. A marked slot takes only flits that leave the ring no later than the
// marking stop, so it always comes back to that stop empty.
module wsf_ring_stop #(
  parameter STOP_ID = 0
) (
  input  wire        clk,
  input  wire        reset,
  input  wire [79:0] upstream_flit,
  input  wire [79:0] tile_flit,
  output wire        tile_taken,
  input  wire [79:0] config_flit,
  output wire        config_taken,
  output wire [79:0] ring_flit,
  output wire [79:0] eject_flit,
  output wire [79:0] neighbour_flit,
  output wire        holds_descriptor
);

  localparam [2:0] STOP = STOP_ID;
  localparam [0:0] HAS_CONFIG = (STOP_ID == 0) ? 1'b1 : 1'b0;

  reg [4:0]  tile_wait;
  reg [4:0]  config_wait;
  reg        config_first;
  reg        holds_mark;
  reg        ring_valid;
  reg        ring_reserved;
  reg [2:0]  ring_holder;
  reg [74:0] ring_body;
  reg        eject_valid;
  reg [74:0] eject_body;
  reg        neighbour_valid;
  reg [1:0]  neighbour_kind;
  reg [2:0]  neighbour_source;
  reg [1:0]  neighbour_core;
  reg [63:0] neighbour_payload;

  // Upstream slot
  wire up_valid = upstream_flit[79];
  wire up_broadcast = up_valid & (upstream_flit[78:77] == 2'd3) & upstream_flit[68];
  wire up_for_stop = up_valid & ~up_broadcast & (upstream_flit[76:74] == STOP);
  wire up_ejected = up_for_stop | up_broadcast;
  wire up_removed = up_for_stop | (up_broadcast & HAS_CONFIG);
  wire up_passes = up_valid & ~up_removed;
  wire up_reserved = upstream_flit[67];
  wire [2:0] up_holder = upstream_flit[66:64];
  wire up_mark_own = up_reserved & (up_holder == STOP);
  wire slot_marked = up_reserved & ~up_mark_own;
  wire slot_plain = ~up_passes & ~slot_marked;

  // Destinations that may fill the slot
  // An empty slot marked by stop h takes a flit for tile d only when d is reached
  // from here no later than h, so the slot still arrives at h empty.
  wire [2:0] holder_reach = up_holder - STOP;
  reg  [7:0] fill_allowed;
  integer    destination;

  always @* begin
    for (destination = 0; destination < 8; destination = destination + 1)
      fill_allowed[destination] = ~up_passes & (~slot_marked | (destination[2:0] - STOP <= holder_reach));
  end

  // Entering flits
  // tile_flit arrives late in the cycle, so every grant below is formed from the
  // upstream slot and local state first and only then selected by its valid and
  // destination.
  wire       tile_valid = tile_flit[79];
  wire [2:0] tile_destination = tile_flit[76:74];
  wire       tile_local = (tile_destination == STOP);
  wire       tile_patient = tile_wait[4];
  wire       config_valid = config_flit[79] & HAS_CONFIG;
  wire       config_broadcast = config_flit[68];
  wire       config_local = ~config_broadcast & (config_flit[76:74] == STOP);
  wire       config_patient = config_wait[4];
  wire [7:0] unused_entry_marks = {tile_flit[67:64], config_flit[67:64]};

  // Configuration flit wants, which never depend on the tile flit
  wire config_slot_usable = config_broadcast ? slot_plain : fill_allowed[config_flit[76:74]];
  wire config_wants_neighbour = config_valid & config_local;
  wire config_wants_slot = config_valid & ~config_local & config_slot_usable;

  // Tile flit grants
  // The grant for each destination is ready before the tile flit arrives, and its
  // decoded destination only picks one in the last AND-OR on the taken path.
  wire       tile_neighbour_grant = ~(config_first & config_wants_neighbour);
  wire       tile_slot_grant = ~(config_first & config_wants_slot);
  wire [7:0] tile_grant_by_destination = (fill_allowed & {8{tile_slot_grant}} & ~(8'd1 << STOP))
                                       | ({8{tile_neighbour_grant}} & (8'd1 << STOP));
  wire [7:0] tile_destination_select = 8'd1 << tile_destination;

  assign tile_taken = tile_valid & (|(tile_grant_by_destination & tile_destination_select));

  wire tile_to_neighbour = tile_taken & tile_local;
  wire tile_to_slot = tile_taken & ~tile_local;

  // Configuration flit grants
  wire tile_wants_neighbour = tile_valid & tile_local;
  wire tile_wants_slot = tile_valid & ~tile_local & fill_allowed[tile_destination];
  wire config_to_neighbour = config_wants_neighbour & (config_first | ~tile_wants_neighbour);
  wire config_to_slot = config_wants_slot & (config_first | ~tile_wants_slot);

  assign config_taken = config_to_neighbour | config_to_slot;

  // Slot reservation
  wire mark_wanted = (tile_valid & ~tile_local & tile_patient) | (config_valid & ~config_local & config_patient);
  wire mark_free = ~holds_mark | up_mark_own;
  wire mark_now = mark_wanted & mark_free & up_passes & ~slot_marked;

  // Ring register
  // A flit that enters a slot marked by another stop keeps that mark.
  always @(posedge clk) begin
    if (tile_to_slot)
      ring_body <= {tile_flit[78:68], tile_flit[63:0]};
    else if (config_to_slot)
      ring_body <= {config_flit[78:68], config_flit[63:0]};
    else
      ring_body <= {upstream_flit[78:68], upstream_flit[63:0]};
    if (mark_now)
      ring_holder <= STOP;
    else
      ring_holder <= up_holder;
  end

  always @(posedge clk) begin
    if (reset) begin
      ring_valid <= 1'b0;
      ring_reserved <= 1'b0;
    end else begin
      ring_valid <= up_passes | tile_to_slot | config_to_slot;
      ring_reserved <= mark_now | slot_marked;
    end
  end

  assign ring_flit = {ring_valid, ring_body[74:64], ring_reserved, ring_holder, ring_body[63:0]};

  // Eject register
  // Only the upstream slot reaches it, so it is never contested. The reservation
  // field is cleared because a mark belongs to the ring slot, not to the flit.
  always @(posedge clk) begin
    eject_body <= {upstream_flit[78:68], upstream_flit[63:0]};
  end

  always @(posedge clk) begin
    if (reset)
      eject_valid <= 1'b0;
    else
      eject_valid <= up_ejected;
  end

  assign eject_flit = {eject_valid, eject_body[74:64], 4'd0, eject_body[63:0]};

  // Neighbour eject register
  // Its destination is this stop's tile, and neither tile 7 nor the decoder sets
  // bits 68:64 of a unicast, so only kind, source, core and payload are kept.
  always @(posedge clk) begin
    if (config_to_neighbour) begin
      neighbour_kind <= config_flit[78:77];
      neighbour_source <= config_flit[73:71];
      neighbour_core <= config_flit[70:69];
      neighbour_payload <= config_flit[63:0];
    end else begin
      neighbour_kind <= tile_flit[78:77];
      neighbour_source <= tile_flit[73:71];
      neighbour_core <= tile_flit[70:69];
      neighbour_payload <= tile_flit[63:0];
    end
  end

  always @(posedge clk) begin
    if (reset)
      neighbour_valid <= 1'b0;
    else
      neighbour_valid <= tile_to_neighbour | config_to_neighbour;
  end

  assign neighbour_flit = {neighbour_valid, neighbour_kind, STOP, neighbour_source, neighbour_core, 5'd0, neighbour_payload};

  // Wait counters and stop state
  always @(posedge clk) begin
    if (reset) begin
      tile_wait <= 5'd0;
      config_wait <= 5'd0;
      config_first <= 1'b0;
      holds_mark <= 1'b0;
    end else begin
      if (~tile_valid | tile_taken)
        tile_wait <= 5'd0;
      else if (~tile_patient)
        tile_wait <= tile_wait + 5'd1;

      if (~config_valid | config_taken)
        config_wait <= 5'd0;
      else if (~config_patient)
        config_wait <= config_wait + 5'd1;

      if (tile_valid & config_valid) begin
        if (config_first & config_taken)
          config_first <= 1'b0;
        else if (~config_first & tile_taken)
          config_first <= 1'b1;
      end

      holds_mark <= mark_now | (holds_mark & ~up_mark_own);
    end
  end

  assign holds_descriptor = (ring_valid & (ring_body[74:73] == 2'd1))
                          | (eject_valid & (eject_body[74:73] == 2'd1))
                          | (neighbour_valid & (neighbour_kind == 2'd1));

endmodule
