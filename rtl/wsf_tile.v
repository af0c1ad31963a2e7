// Steal agent of one four-core cluster. It holds a deque for each core with its
// push and pop ports, the distributor port, the steal engine that answers probes
// from other tiles, a thief for each core and the ring port. Every core, ring
// and distributor input is registered on entry and every output leaves a register.
module wsf_tile #(
  parameter DEQUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   tile_id,
  input  wire [3:0]   core_push_valid,
  output wire [3:0]   core_push_ready,
  input  wire [255:0] core_push_data,
  output wire [3:0]   core_pop_valid,
  input  wire [3:0]   core_pop_ready,
  output wire [255:0] core_pop_data,
  input  wire [79:0]  ring_in,
  input  wire [79:0]  ring_in_neighbour,
  output wire [79:0]  ring_out,
  input  wire         ring_out_taken,
  input  wire         dist_valid,
  input  wire [1:0]   dist_core,
  input  wire [63:0]  dist_data,
  output wire         dist_credit,
  output reg          tile_idle,
  output reg          monitor_alarm,
  output reg  [7:0]   monitor_code,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // Reset pipeline
  // Handshake registers take reset one stage before the logic and leave it one
  // stage after, so no transfer completes while the logic is in reset.
  reg reset_early;
  reg reset_logic;

  always @(posedge clk) begin
    reset_early <= ~rst_n;
    reset_logic <= reset_early;
  end

  wire reset_handshake = reset_early | reset_logic;

  // Tile number
  // tile_id is tied at the top but reaches the victim compares and the flit
  // headers, so it is registered here like every other input.
  reg [2:0] tile_number;

  always @(posedge clk) begin
    tile_number <= tile_id;
  end

  // Configuration
  wire        config_valid;
  wire [7:0]  config_address;
  wire [4:0]  config_data;
  wire [4:0]  steal_threshold;
  wire        victim_mode;
  wire [2:0]  fixed_victim;
  wire [3:0]  probe_enable;
  wire        monitor_enable;

  wsf_tile_config u_config (
    .clk             (clk),
    .reset           (reset_logic),
    .write_valid     (config_valid),
    .write_address   (config_address),
    .write_data      (config_data),
    .steal_threshold (steal_threshold),
    .victim_mode     (victim_mode),
    .fixed_victim    (fixed_victim),
    .probe_enable    (probe_enable),
    .monitor_enable  (monitor_enable)
  );

  // Distributor port
  wire [3:0]  dist_accept;
  wire [3:0]  dist_head_valid;
  wire [63:0] dist_head_data;
  wire        dist_holds;

  wsf_dist_port u_dist_port (
    .clk              (clk),
    .reset            (reset_logic),
    .reset_handshake  (reset_handshake),
    .dist_valid       (dist_valid),
    .dist_core        (dist_core),
    .dist_data        (dist_data),
    .dist_credit      (dist_credit),
    .deque_accept     (dist_accept),
    .head_valid       (dist_head_valid),
    .head_data        (dist_head_data),
    .holds_descriptor (dist_holds)
  );

  // Ring port and steal engine
  wire         probe_valid;
  wire [2:0]   probe_tile;
  wire [1:0]   probe_core;
  wire         neighbour_probe_valid;
  wire [2:0]   neighbour_probe_tile;
  wire [1:0]   neighbour_probe_core;
  wire [3:0]   stolen_valid;
  wire [3:0]   refusal;
  wire [255:0] stolen_data;
  wire         answer_valid;
  wire         answer_stolen;
  wire [2:0]   answer_tile;
  wire [1:0]   answer_core;
  wire [63:0]  answer_data;
  wire         answer_room;
  wire [3:0]   probe_request;
  wire [11:0]  probe_victim;
  wire [3:0]   probe_sent;
  wire         ring_holds;
  wire [3:0]   deque_empty;
  wire [3:0]   deque_full;
  wire [3:0]   deque_free_two;
  wire [3:0]   tail_atomic;
  wire [3:0]   steal_request;
  wire [3:0]   steal_grant;
  wire [255:0] steal_data;

  wsf_ring_port u_ring_port (
    .clk                   (clk),
    .reset                 (reset_logic),
    .tile_id               (tile_number),
    .ring_in               (ring_in),
    .ring_in_neighbour     (ring_in_neighbour),
    .ring_out              (ring_out),
    .ring_out_taken        (ring_out_taken),
    .probe_valid           (probe_valid),
    .probe_tile            (probe_tile),
    .probe_core            (probe_core),
    .neighbour_probe_valid (neighbour_probe_valid),
    .neighbour_probe_tile  (neighbour_probe_tile),
    .neighbour_probe_core  (neighbour_probe_core),
    .stolen_valid          (stolen_valid),
    .refusal               (refusal),
    .stolen_data           (stolen_data),
    .config_valid          (config_valid),
    .config_address        (config_address),
    .config_data           (config_data),
    .answer_valid          (answer_valid),
    .answer_stolen         (answer_stolen),
    .answer_tile           (answer_tile),
    .answer_core           (answer_core),
    .answer_data           (answer_data),
    .answer_room           (answer_room),
    .probe_request         (probe_request),
    .probe_victim          (probe_victim),
    .probe_sent            (probe_sent),
    .holds_descriptor      (ring_holds)
  );

  wsf_steal_engine u_steal_engine (
    .clk                   (clk),
    .reset                 (reset_logic),
    .probe_valid           (probe_valid),
    .probe_tile            (probe_tile),
    .probe_core            (probe_core),
    .neighbour_probe_valid (neighbour_probe_valid),
    .neighbour_probe_tile  (neighbour_probe_tile),
    .neighbour_probe_core  (neighbour_probe_core),
    .answer_room           (answer_room),
    .deque_empty           (deque_empty),
    .tail_atomic           (tail_atomic),
    .steal_request         (steal_request),
    .steal_grant           (steal_grant),
    .steal_data            (steal_data),
    .answer_valid          (answer_valid),
    .answer_stolen         (answer_stolen),
    .answer_tile           (answer_tile),
    .answer_core           (answer_core),
    .answer_data           (answer_data)
  );

  // Per-core units
  wire [3:0] push_holds;
  wire [3:0] pop_holds;

  genvar core;
  generate
    for (core = 0; core < 4; core = core + 1) begin : lane
      wire        push_valid;
      wire [63:0] push_data;
      wire        take_request;
      wire        take_grant;
      wire [63:0] take_data;
      wire [3:0]  count;
      wire [1:0]  take_fill;
      wire        kept_full;
      wire        stolen_accepted;

      wsf_push_port u_push_port (
        .clk              (clk),
        .reset            (reset_logic),
        .reset_handshake  (reset_handshake),
        .core_push_valid  (core_push_valid[core]),
        .core_push_data   (core_push_data[core*64 +: 64]),
        .core_push_ready  (core_push_ready[core]),
        .deque_full       (deque_full[core]),
        .deque_free_two   (deque_free_two[core]),
        .take_grant       (take_grant),
        .dist_valid       (dist_head_valid[core]),
        .dist_data        (dist_head_data),
        .dist_accept      (dist_accept[core]),
        .push_valid       (push_valid),
        .push_data        (push_data),
        .holds_descriptor (push_holds[core])
      );

      wsf_deque #(
        .DEQUE_DEPTH (DEQUE_DEPTH)
      ) u_deque (
        .clk           (clk),
        .reset         (reset_logic),
        .scan_en       (scan_en),
        .push_valid    (push_valid),
        .push_data     (push_data),
        .take_request  (take_request),
        .steal_request (steal_request[core]),
        .take_grant    (take_grant),
        .steal_grant   (steal_grant[core]),
        .take_data     (take_data),
        .steal_data    (steal_data[core*64 +: 64]),
        .count         (count),
        .empty         (deque_empty[core]),
        .full          (deque_full[core]),
        .free_two      (deque_free_two[core]),
        .tail_atomic   (tail_atomic[core])
      );

      wsf_pop_port u_pop_port (
        .clk              (clk),
        .reset            (reset_logic),
        .reset_handshake  (reset_handshake),
        .core_pop_valid   (core_pop_valid[core]),
        .core_pop_ready   (core_pop_ready[core]),
        .core_pop_data    (core_pop_data[core*64 +: 64]),
        .take_grant       (take_grant),
        .take_data        (take_data),
        .stolen_valid     (stolen_valid[core]),
        .stolen_data      (stolen_data[core*64 +: 64]),
        .take_request     (take_request),
        .take_fill        (take_fill),
        .kept_full        (kept_full),
        .stolen_accepted  (stolen_accepted),
        .holds_descriptor (pop_holds[core])
      );

      wsf_thief u_thief (
        .clk             (clk),
        .reset           (reset_logic),
        .tile_id         (tile_number),
        .probe_enable    (probe_enable[core]),
        .steal_threshold (steal_threshold),
        .victim_mode     (victim_mode),
        .fixed_victim    (fixed_victim),
        .deque_count     (count),
        .take_fill       (take_fill),
        .kept_full       (kept_full),
        .probe_sent      (probe_sent[core]),
        .refusal         (refusal[core]),
        .stolen_accepted (stolen_accepted),
        .probe_request   (probe_request[core]),
        .probe_victim    (probe_victim[core*3 +: 3])
      );
    end
  endgenerate

  // Idle flag
  wire holds_descriptor = (|push_holds) | (|pop_holds) | (|(~deque_empty)) | dist_holds | ring_holds;

  always @(posedge clk) begin
    if (reset_logic)
      tile_idle <= 1'b1;
    else
      tile_idle <= ~holds_descriptor;
  end

  // Monitor
  wire       alarm;
  wire [7:0] code;

  wsf_monitor u_monitor (
    .clk    (clk),
    .enable (monitor_enable),
    .alarm  (alarm),
    .code   (code)
  );

  always @(posedge clk) begin
    monitor_alarm <= alarm;
    monitor_code <= code;
  end

  // Scan chains are stitched in layout
  wire unused_scan = &{1'b0, scan_in};

  assign scan_out = 4'd0;

endmodule
