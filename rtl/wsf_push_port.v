// Core push port of one deque and its merge with distributor pushes.
// Core beats enter a port register and move to a two-entry skid when the deque
// does not take them at once; core_push_ready is registered as room for one
// more, so a core can push every cycle while the deque accepts. The merge keeps
// the last free entry for the core unless a take frees an entry in the same
// cycle, and alternates when both sides wait and the distributor has room.
module wsf_push_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_handshake,
  input  wire        core_push_valid,
  input  wire [63:0] core_push_data,
  output reg         core_push_ready,
  input  wire        deque_full,
  input  wire        deque_free_two,
  input  wire        take_grant,
  input  wire        dist_valid,
  input  wire [63:0] dist_data,
  output wire        dist_accept,
  output wire        push_valid,
  output wire [63:0] push_data,
  output wire        holds_descriptor
);

  // Port register and skid
  reg        port_valid;
  reg [63:0] port_data;
  reg [1:0]  skid_count;
  reg [63:0] skid_first;
  reg [63:0] skid_second;

  wire skid_empty = (skid_count == 2'd0);
  wire core_valid = port_valid | ~skid_empty;
  wire [63:0] core_data = skid_empty ? port_data : skid_first;

  // Merge with the distributor
  reg prefer_core;

  // The distributor has room with two entries free, or with one when a take
  // frees an entry in this cycle. A core that has stopped popping requests no
  // take and keeps its last entry; one that pops every cycle alternates with
  // the distributor for it.
  wire dist_room = deque_free_two | (~deque_full & take_grant);
  wire both_waiting = core_valid & dist_valid;
  wire core_go = core_valid & ~deque_full & (~dist_valid | ~dist_room | prefer_core);
  wire dist_go = dist_valid & dist_room & (~core_valid | ~prefer_core);

  assign push_valid = core_go | dist_go;
  assign push_data = core_go ? core_data : dist_data;
  assign dist_accept = dist_go;

  always @(posedge clk) begin
    if (reset)
      prefer_core <= 1'b0;
    else if (both_waiting & dist_room)
      prefer_core <= ~prefer_core;
  end

  // Queue movement
  wire accepted = core_push_valid & core_push_ready;
  wire port_taken = core_go & skid_empty;
  wire skid_taken = core_go & ~skid_empty;
  wire [1:0] skid_after_pop = skid_count - {1'b0, skid_taken};
  wire port_waiting = port_valid & ~port_taken;
  wire port_moves = port_waiting & (skid_after_pop != 2'd2);
  wire port_stays = port_waiting & (skid_after_pop == 2'd2);
  wire [1:0] skid_count_next = skid_after_pop + {1'b0, port_moves};
  wire port_valid_next = accepted | port_stays;

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      port_valid <= port_valid_next;
      skid_count <= skid_count_next;
    end
  end

  always @(posedge clk) begin
    if (reset_handshake)
      core_push_ready <= 1'b0;
    else
      core_push_ready <= ~((skid_count_next == 2'd2) & port_valid_next);
  end

  always @(posedge clk) begin
    if (accepted)
      port_data <= core_push_data;
  end

  // Skid data
  // The port beat lands behind what stays in the skid after a pop.
  always @(posedge clk) begin
    if (skid_taken)
      skid_first <= skid_second;
    if (port_moves & (skid_after_pop == 2'd0))
      skid_first <= port_data;
    if (port_moves & (skid_after_pop == 2'd1))
      skid_second <= port_data;
  end

  assign holds_descriptor = core_valid;

endmodule
