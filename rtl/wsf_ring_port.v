// Ring interface of the tile. Two input registers take the stop's eject and
// neighbour eject registers every cycle, and both flits are decoded to the steal
// engine, the thieves or the configuration registers. Two answers that arrive
// together are for different cores, so each core takes its stolen descriptor from
// the input that names it. Answers and probes share the ring_out register,
// alternating when both wait. An answer that cannot leave at once waits in a
// two-entry inject queue, which stops the steal engine when full.
module wsf_ring_port (
  input  wire         clk,
  input  wire         reset,
  input  wire [2:0]   tile_id,
  input  wire [79:0]  ring_in,
  input  wire [79:0]  ring_in_neighbour,
  output wire [79:0]  ring_out,
  input  wire         ring_out_taken,
  output wire         probe_valid,
  output wire [2:0]   probe_tile,
  output wire [1:0]   probe_core,
  output wire         neighbour_probe_valid,
  output wire [2:0]   neighbour_probe_tile,
  output wire [1:0]   neighbour_probe_core,
  output wire [3:0]   stolen_valid,
  output wire [3:0]   refusal,
  output wire [255:0] stolen_data,
  output wire         config_valid,
  output wire [7:0]   config_address,
  output wire [4:0]   config_data,
  input  wire         answer_valid,
  input  wire         answer_stolen,
  input  wire [2:0]   answer_tile,
  input  wire [1:0]   answer_core,
  input  wire [63:0]  answer_data,
  output wire         answer_room,
  input  wire [3:0]   probe_request,
  input  wire [11:0]  probe_victim,
  output wire [3:0]   probe_sent,
  output wire         holds_descriptor
);

  localparam KIND_PROBE = 2'd0;
  localparam KIND_STOLEN = 2'd1;
  localparam KIND_REFUSAL = 2'd2;
  localparam KIND_CONFIG = 2'd3;

  // Ring input registers
  // Routing and slot reservation fields are the stops' own, so they are not kept.
  reg        in_valid;
  reg [1:0]  in_kind;
  reg [2:0]  in_source;
  reg [1:0]  in_core;
  reg [63:0] in_payload;
  reg        neighbour_valid;
  reg [1:0]  neighbour_kind;
  reg [2:0]  neighbour_source;
  reg [1:0]  neighbour_core;
  reg [63:0] neighbour_payload;

  wire unused_ring_fields = &{1'b0, ring_in[76:74], ring_in[68:64], ring_in_neighbour[76:74], ring_in_neighbour[68:64]};

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      neighbour_valid <= 1'b0;
    end else begin
      in_valid <= ring_in[79];
      neighbour_valid <= ring_in_neighbour[79];
    end
  end

  always @(posedge clk) begin
    in_kind <= ring_in[78:77];
    in_source <= ring_in[73:71];
    in_core <= ring_in[70:69];
    in_payload <= ring_in[63:0];
    neighbour_kind <= ring_in_neighbour[78:77];
    neighbour_source <= ring_in_neighbour[73:71];
    neighbour_core <= ring_in_neighbour[70:69];
    neighbour_payload <= ring_in_neighbour[63:0];
  end

  // Decode
  wire [3:0] in_select = 4'd1 << in_core;
  wire [3:0] neighbour_select = 4'd1 << neighbour_core;
  wire in_stolen = in_valid & (in_kind == KIND_STOLEN);
  wire in_refusal = in_valid & (in_kind == KIND_REFUSAL);
  wire in_config = in_valid & (in_kind == KIND_CONFIG);
  wire neighbour_stolen = neighbour_valid & (neighbour_kind == KIND_STOLEN);
  wire neighbour_refusal = neighbour_valid & (neighbour_kind == KIND_REFUSAL);
  wire neighbour_config = neighbour_valid & (neighbour_kind == KIND_CONFIG);
  wire [3:0] neighbour_stolen_core = {4{neighbour_stolen}} & neighbour_select;

  assign probe_valid = in_valid & (in_kind == KIND_PROBE);
  assign probe_tile = in_source;
  assign probe_core = in_core;
  assign neighbour_probe_valid = neighbour_valid & (neighbour_kind == KIND_PROBE);
  assign neighbour_probe_tile = neighbour_source;
  assign neighbour_probe_core = neighbour_core;
  assign stolen_valid = ({4{in_stolen}} & in_select) | neighbour_stolen_core;
  assign refusal = ({4{in_refusal}} & in_select) | ({4{neighbour_refusal}} & neighbour_select);

  genvar core;
  generate
    for (core = 0; core < 4; core = core + 1) begin : stolen_lane
      assign stolen_data[core*64 +: 64] = neighbour_stolen_core[core] ? neighbour_payload : in_payload;
    end
  endgenerate

  // Only tile 0 gets configuration on the neighbour input, never in the same
  // cycle as one on ring_in, so the two share one write.
  assign config_valid = in_config | neighbour_config;
  assign config_address = neighbour_config ? neighbour_payload[59:52] : in_payload[59:52];
  assign config_data = neighbour_config ? neighbour_payload[4:0] : in_payload[4:0];

  // Inject queue of answers: stolen flag, thief tile, thief core, descriptor
  reg [1:0]  queue_count;
  reg [69:0] queue_first;
  reg [69:0] queue_second;

  wire queue_empty = (queue_count == 2'd0);
  wire [69:0] answer_entry = {answer_stolen, answer_tile, answer_core, answer_data};
  wire [69:0] answer_head = queue_empty ? answer_entry : queue_first;

  assign answer_room = (queue_count != 2'd2);

  // Probe choice, rotating among the cores
  reg [3:0] last_probe;
  reg [3:0] probe_choice;
  reg       found;
  integer   start;
  integer   step;

  always @* begin
    probe_choice = 4'd0;
    found = 1'b0;
    for (start = 0; start < 4; start = start + 1) begin
      for (step = 1; step <= 4; step = step + 1) begin
        if (last_probe[start] & probe_request[(start + step) % 4] & ~found) begin
          probe_choice[(start + step) % 4] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  reg [2:0] chosen_victim;
  reg [1:0] chosen_core;
  integer   core_index;

  always @* begin
    chosen_victim = 3'd0;
    chosen_core = 2'd0;
    for (core_index = 0; core_index < 4; core_index = core_index + 1) begin
      chosen_victim = chosen_victim | ({3{probe_choice[core_index]}} & probe_victim[core_index*3 +: 3]);
      chosen_core = chosen_core | ({2{probe_choice[core_index]}} & core_index[1:0]);
    end
  end

  // Answers and probes alternate when both wait
  reg answer_last;

  wire answer_waiting = ~queue_empty | answer_valid;
  wire probe_waiting = |probe_request;
  wire pick_answer = answer_waiting & (~probe_waiting | ~answer_last);
  wire pick_probe = probe_waiting & ~pick_answer;

  // Ring output register
  // ring_out_taken arrives late in the cycle, so it only selects between holding
  // and loading a flit chosen without it. The header is reset so that stops never
  // see unknown routing fields.
  reg        out_valid;
  reg [1:0]  out_kind;
  reg [2:0]  out_destination;
  reg [2:0]  out_source;
  reg [1:0]  out_core;
  reg [63:0] out_payload;

  wire out_load = ~out_valid | ring_out_taken;
  wire answer_leaves = out_load & pick_answer;
  wire probe_leaves = out_load & pick_probe;

  assign probe_sent = {4{probe_leaves}} & probe_choice;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_kind <= KIND_PROBE;
      out_destination <= 3'd0;
      out_core <= 2'd0;
      answer_last <= 1'b0;
      last_probe <= 4'b1000;
    end else begin
      if (out_load)
        out_valid <= pick_answer | pick_probe;
      if (out_load & answer_waiting & probe_waiting)
        answer_last <= pick_answer;
      if (probe_leaves)
        last_probe <= probe_choice;

      if (answer_leaves) begin
        out_kind <= answer_head[69] ? KIND_STOLEN : KIND_REFUSAL;
        out_destination <= answer_head[68:66];
        out_core <= answer_head[65:64];
      end else if (probe_leaves) begin
        out_kind <= KIND_PROBE;
        out_destination <= chosen_victim;
        out_core <= chosen_core;
      end
    end
  end

  always @(posedge clk) begin
    if (answer_leaves)
      out_payload <= answer_head[63:0];
    else if (probe_leaves)
      out_payload <= 64'd0;
    out_source <= tile_id;
  end

  assign ring_out = {out_valid, out_kind, out_destination, out_source, out_core, 5'd0, out_payload};

  // Inject queue update
  wire queue_pop = answer_leaves & ~queue_empty;
  wire queue_push = answer_valid & ~(answer_leaves & queue_empty);
  wire [1:0] queue_after_pop = queue_count - {1'b0, queue_pop};

  always @(posedge clk) begin
    if (reset)
      queue_count <= 2'd0;
    else
      queue_count <= queue_after_pop + {1'b0, queue_push};
  end

  always @(posedge clk) begin
    if (queue_pop)
      queue_first <= queue_second;
    if (queue_push & (queue_after_pop == 2'd0))
      queue_first <= answer_entry;
    if (queue_push & (queue_after_pop == 2'd1))
      queue_second <= answer_entry;
  end

  // Descriptors held here
  wire queue_first_stolen = (queue_count != 2'd0) & queue_first[69];
  wire queue_second_stolen = (queue_count == 2'd2) & queue_second[69];
  wire out_stolen = out_valid & (out_kind == KIND_STOLEN);

  assign holds_descriptor = in_stolen | neighbour_stolen | queue_first_stolen | queue_second_stolen | out_stolen;

endmodule
