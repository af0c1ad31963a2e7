// Fabric top: eight tiles on a unidirectional ring of eight stops, with the
// ingress distributor, configuration decoder, idle detector and reset pipeline.
// Stop k ejects to tile k, through its eject register for flits that came round
// the ring and its neighbour eject register for those of tile k-1, and takes
// ring_out of tile k-1. Stop 0 also takes the decoder's flits. Core ports pass
// straight to the tile pins, and every other fabric port is registered here.
module wsf_fabric (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [31:0]   core_push_valid,
  output wire [31:0]   core_push_ready,
  input  wire [2047:0] core_push_data,
  output wire [31:0]   core_pop_valid,
  input  wire [31:0]   core_pop_ready,
  output wire [2047:0] core_pop_data,
  input  wire          ingress_tvalid,
  output wire          ingress_tready,
  input  wire          ingress_tuser,
  input  wire [63:0]   ingress_tdata,
  output wire          fabric_idle,
  output reg  [7:0]    monitor_alarm,
  output reg  [63:0]   monitor_code,
  input  wire          scan_en,
  input  wire [33:0]   scan_in,
  output wire [33:0]   scan_out
);

  // Reset pipeline
  // These flops take no reset. Tiles 0 to 3 and 4 to 7 get one row register
  // each, and the top's own logic gets a copy with its early and late stages.
  wire rst_n_sync;
  reg  row_lower;
  reg  row_upper;
  reg  top_row;
  reg  top_early;
  reg  top_logic;

  wsf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  always @(posedge clk) begin
    row_lower <= rst_n_sync;
    row_upper <= rst_n_sync;
    top_row <= rst_n_sync;
    top_early <= ~top_row;
    top_logic <= top_early;
  end

  // Ring and tile nets
  wire [79:0] ring_flit [0:7];
  wire [79:0] ring_in [0:7];
  wire [79:0] ring_in_neighbour [0:7];
  wire [79:0] ring_out [0:7];
  wire [7:0]  ring_out_taken;
  wire [7:0]  stop_busy;
  wire [7:0]  tile_idle;
  wire [7:0]  tile_alarm;
  wire [63:0] tile_code;
  wire [7:0]  dist_valid;
  wire [1:0]  dist_core;
  wire [63:0] dist_data;
  wire [7:0]  dist_credit;
  wire [79:0] config_flit;
  wire        config_taken;
  wire [6:0]  unused_config_taken;
  wire [1:0]  unused_scan_in = scan_in[33:32];

  assign scan_out[33:32] = 2'b00;

  // Tiles
  wsf_tile u_tile0 (
    .clk               (clk),
    .rst_n             (row_lower),
    .scan_en           (scan_en),
    .tile_id           (3'd0),
    .core_push_valid   (core_push_valid[3:0]),
    .core_push_ready   (core_push_ready[3:0]),
    .core_push_data    (core_push_data[255:0]),
    .core_pop_valid    (core_pop_valid[3:0]),
    .core_pop_ready    (core_pop_ready[3:0]),
    .core_pop_data     (core_pop_data[255:0]),
    .ring_in           (ring_in[0]),
    .ring_in_neighbour (ring_in_neighbour[0]),
    .ring_out          (ring_out[0]),
    .ring_out_taken    (ring_out_taken[0]),
    .dist_valid        (dist_valid[0]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[0]),
    .tile_idle         (tile_idle[0]),
    .monitor_alarm     (tile_alarm[0]),
    .monitor_code      (tile_code[7:0]),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  wsf_tile u_tile1 (
    .clk               (clk),
    .rst_n             (row_lower),
    .scan_en           (scan_en),
    .tile_id           (3'd1),
    .core_push_valid   (core_push_valid[7:4]),
    .core_push_ready   (core_push_ready[7:4]),
    .core_push_data    (core_push_data[511:256]),
    .core_pop_valid    (core_pop_valid[7:4]),
    .core_pop_ready    (core_pop_ready[7:4]),
    .core_pop_data     (core_pop_data[511:256]),
    .ring_in           (ring_in[1]),
    .ring_in_neighbour (ring_in_neighbour[1]),
    .ring_out          (ring_out[1]),
    .ring_out_taken    (ring_out_taken[1]),
    .dist_valid        (dist_valid[1]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[1]),
    .tile_idle         (tile_idle[1]),
    .monitor_alarm     (tile_alarm[1]),
    .monitor_code      (tile_code[15:8]),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  wsf_tile u_tile2 (
    .clk               (clk),
    .rst_n             (row_lower),
    .scan_en           (scan_en),
    .tile_id           (3'd2),
    .core_push_valid   (core_push_valid[11:8]),
    .core_push_ready   (core_push_ready[11:8]),
    .core_push_data    (core_push_data[767:512]),
    .core_pop_valid    (core_pop_valid[11:8]),
    .core_pop_ready    (core_pop_ready[11:8]),
    .core_pop_data     (core_pop_data[767:512]),
    .ring_in           (ring_in[2]),
    .ring_in_neighbour (ring_in_neighbour[2]),
    .ring_out          (ring_out[2]),
    .ring_out_taken    (ring_out_taken[2]),
    .dist_valid        (dist_valid[2]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[2]),
    .tile_idle         (tile_idle[2]),
    .monitor_alarm     (tile_alarm[2]),
    .monitor_code      (tile_code[23:16]),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  wsf_tile u_tile3 (
    .clk               (clk),
    .rst_n             (row_lower),
    .scan_en           (scan_en),
    .tile_id           (3'd3),
    .core_push_valid   (core_push_valid[15:12]),
    .core_push_ready   (core_push_ready[15:12]),
    .core_push_data    (core_push_data[1023:768]),
    .core_pop_valid    (core_pop_valid[15:12]),
    .core_pop_ready    (core_pop_ready[15:12]),
    .core_pop_data     (core_pop_data[1023:768]),
    .ring_in           (ring_in[3]),
    .ring_in_neighbour (ring_in_neighbour[3]),
    .ring_out          (ring_out[3]),
    .ring_out_taken    (ring_out_taken[3]),
    .dist_valid        (dist_valid[3]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[3]),
    .tile_idle         (tile_idle[3]),
    .monitor_alarm     (tile_alarm[3]),
    .monitor_code      (tile_code[31:24]),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  wsf_tile u_tile4 (
    .clk               (clk),
    .rst_n             (row_upper),
    .scan_en           (scan_en),
    .tile_id           (3'd4),
    .core_push_valid   (core_push_valid[19:16]),
    .core_push_ready   (core_push_ready[19:16]),
    .core_push_data    (core_push_data[1279:1024]),
    .core_pop_valid    (core_pop_valid[19:16]),
    .core_pop_ready    (core_pop_ready[19:16]),
    .core_pop_data     (core_pop_data[1279:1024]),
    .ring_in           (ring_in[4]),
    .ring_in_neighbour (ring_in_neighbour[4]),
    .ring_out          (ring_out[4]),
    .ring_out_taken    (ring_out_taken[4]),
    .dist_valid        (dist_valid[4]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[4]),
    .tile_idle         (tile_idle[4]),
    .monitor_alarm     (tile_alarm[4]),
    .monitor_code      (tile_code[39:32]),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  wsf_tile u_tile5 (
    .clk               (clk),
    .rst_n             (row_upper),
    .scan_en           (scan_en),
    .tile_id           (3'd5),
    .core_push_valid   (core_push_valid[23:20]),
    .core_push_ready   (core_push_ready[23:20]),
    .core_push_data    (core_push_data[1535:1280]),
    .core_pop_valid    (core_pop_valid[23:20]),
    .core_pop_ready    (core_pop_ready[23:20]),
    .core_pop_data     (core_pop_data[1535:1280]),
    .ring_in           (ring_in[5]),
    .ring_in_neighbour (ring_in_neighbour[5]),
    .ring_out          (ring_out[5]),
    .ring_out_taken    (ring_out_taken[5]),
    .dist_valid        (dist_valid[5]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[5]),
    .tile_idle         (tile_idle[5]),
    .monitor_alarm     (tile_alarm[5]),
    .monitor_code      (tile_code[47:40]),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  wsf_tile u_tile6 (
    .clk               (clk),
    .rst_n             (row_upper),
    .scan_en           (scan_en),
    .tile_id           (3'd6),
    .core_push_valid   (core_push_valid[27:24]),
    .core_push_ready   (core_push_ready[27:24]),
    .core_push_data    (core_push_data[1791:1536]),
    .core_pop_valid    (core_pop_valid[27:24]),
    .core_pop_ready    (core_pop_ready[27:24]),
    .core_pop_data     (core_pop_data[1791:1536]),
    .ring_in           (ring_in[6]),
    .ring_in_neighbour (ring_in_neighbour[6]),
    .ring_out          (ring_out[6]),
    .ring_out_taken    (ring_out_taken[6]),
    .dist_valid        (dist_valid[6]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[6]),
    .tile_idle         (tile_idle[6]),
    .monitor_alarm     (tile_alarm[6]),
    .monitor_code      (tile_code[55:48]),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  wsf_tile u_tile7 (
    .clk               (clk),
    .rst_n             (row_upper),
    .scan_en           (scan_en),
    .tile_id           (3'd7),
    .core_push_valid   (core_push_valid[31:28]),
    .core_push_ready   (core_push_ready[31:28]),
    .core_push_data    (core_push_data[2047:1792]),
    .core_pop_valid    (core_pop_valid[31:28]),
    .core_pop_ready    (core_pop_ready[31:28]),
    .core_pop_data     (core_pop_data[2047:1792]),
    .ring_in           (ring_in[7]),
    .ring_in_neighbour (ring_in_neighbour[7]),
    .ring_out          (ring_out[7]),
    .ring_out_taken    (ring_out_taken[7]),
    .dist_valid        (dist_valid[7]),
    .dist_core         (dist_core),
    .dist_data         (dist_data),
    .dist_credit       (dist_credit[7]),
    .tile_idle         (tile_idle[7]),
    .monitor_alarm     (tile_alarm[7]),
    .monitor_code      (tile_code[63:56]),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // Ring stops
  wsf_ring_stop #(
    .STOP_ID (0)
  ) u_stop0 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[7]),
    .tile_flit        (ring_out[7]),
    .tile_taken       (ring_out_taken[7]),
    .config_flit      (config_flit),
    .config_taken     (config_taken),
    .ring_flit        (ring_flit[0]),
    .eject_flit       (ring_in[0]),
    .neighbour_flit   (ring_in_neighbour[0]),
    .holds_descriptor (stop_busy[0])
  );

  wsf_ring_stop #(
    .STOP_ID (1)
  ) u_stop1 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[0]),
    .tile_flit        (ring_out[0]),
    .tile_taken       (ring_out_taken[0]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[0]),
    .ring_flit        (ring_flit[1]),
    .eject_flit       (ring_in[1]),
    .neighbour_flit   (ring_in_neighbour[1]),
    .holds_descriptor (stop_busy[1])
  );

  wsf_ring_stop #(
    .STOP_ID (2)
  ) u_stop2 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[1]),
    .tile_flit        (ring_out[1]),
    .tile_taken       (ring_out_taken[1]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[1]),
    .ring_flit        (ring_flit[2]),
    .eject_flit       (ring_in[2]),
    .neighbour_flit   (ring_in_neighbour[2]),
    .holds_descriptor (stop_busy[2])
  );

  wsf_ring_stop #(
    .STOP_ID (3)
  ) u_stop3 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[2]),
    .tile_flit        (ring_out[2]),
    .tile_taken       (ring_out_taken[2]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[2]),
    .ring_flit        (ring_flit[3]),
    .eject_flit       (ring_in[3]),
    .neighbour_flit   (ring_in_neighbour[3]),
    .holds_descriptor (stop_busy[3])
  );

  wsf_ring_stop #(
    .STOP_ID (4)
  ) u_stop4 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[3]),
    .tile_flit        (ring_out[3]),
    .tile_taken       (ring_out_taken[3]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[3]),
    .ring_flit        (ring_flit[4]),
    .eject_flit       (ring_in[4]),
    .neighbour_flit   (ring_in_neighbour[4]),
    .holds_descriptor (stop_busy[4])
  );

  wsf_ring_stop #(
    .STOP_ID (5)
  ) u_stop5 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[4]),
    .tile_flit        (ring_out[4]),
    .tile_taken       (ring_out_taken[4]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[4]),
    .ring_flit        (ring_flit[5]),
    .eject_flit       (ring_in[5]),
    .neighbour_flit   (ring_in_neighbour[5]),
    .holds_descriptor (stop_busy[5])
  );

  wsf_ring_stop #(
    .STOP_ID (6)
  ) u_stop6 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[5]),
    .tile_flit        (ring_out[5]),
    .tile_taken       (ring_out_taken[5]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[5]),
    .ring_flit        (ring_flit[6]),
    .eject_flit       (ring_in[6]),
    .neighbour_flit   (ring_in_neighbour[6]),
    .holds_descriptor (stop_busy[6])
  );

  wsf_ring_stop #(
    .STOP_ID (7)
  ) u_stop7 (
    .clk              (clk),
    .reset            (top_logic),
    .upstream_flit    (ring_flit[6]),
    .tile_flit        (ring_out[6]),
    .tile_taken       (ring_out_taken[6]),
    .config_flit      (80'd0),
    .config_taken     (unused_config_taken[6]),
    .ring_flit        (ring_flit[7]),
    .eject_flit       (ring_in[7]),
    .neighbour_flit   (ring_in_neighbour[7]),
    .holds_descriptor (stop_busy[7])
  );

  // Ingress and configuration
  wire        config_beat_valid;
  wire [63:0] config_beat_data;
  wire        config_beat_ready;
  wire        table_write;
  wire [5:0]  table_index;
  wire [4:0]  table_entry;
  wire        distributor_busy;

  wsf_ingress_distributor u_distributor (
    .clk              (clk),
    .reset_early      (top_early),
    .reset_logic      (top_logic),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .ingress_tuser    (ingress_tuser),
    .ingress_tdata    (ingress_tdata),
    .dist_valid       (dist_valid),
    .dist_core        (dist_core),
    .dist_data        (dist_data),
    .dist_credit      (dist_credit),
    .config_valid     (config_beat_valid),
    .config_data      (config_beat_data),
    .config_ready     (config_beat_ready),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .holds_descriptor (distributor_busy)
  );

  wsf_config_decoder u_config (
    .clk          (clk),
    .reset        (top_logic),
    .beat_valid   (config_beat_valid),
    .beat_data    (config_beat_data),
    .beat_ready   (config_beat_ready),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_entry  (table_entry),
    .config_flit  (config_flit),
    .config_taken (config_taken)
  );

  // Idle detection
  wsf_idle_detector u_idle (
    .clk              (clk),
    .reset            (top_logic),
    .tile_idle        (tile_idle),
    .stop_busy        (stop_busy),
    .distributor_busy (distributor_busy),
    .fabric_idle      (fabric_idle)
  );

  // Monitor outputs
  always @(posedge clk) begin
    monitor_alarm <= tile_alarm;
    monitor_code <= tile_code;
  end

endmodule
