// Victim side of stealing. Probes from the two ring inputs wait in a 28-entry
// queue in front of a serve register; the queue takes both in one cycle, the one
// from ring_in first. The served probe picks a deque by rotating priority among
// those with a non-atomic tail and asks its arbiter for a steal in the same cycle.
// The answer carries the tail descriptor when granted and is a refusal when no
// deque was eligible or a take won the last entry.
module wsf_steal_engine (
  input  wire         clk,
  input  wire         reset,
  input  wire         probe_valid,
  input  wire [2:0]   probe_tile,
  input  wire [1:0]   probe_core,
  input  wire         neighbour_probe_valid,
  input  wire [2:0]   neighbour_probe_tile,
  input  wire [1:0]   neighbour_probe_core,
  input  wire         answer_room,
  input  wire [3:0]   deque_empty,
  input  wire [3:0]   tail_atomic,
  output wire [3:0]   steal_request,
  input  wire [3:0]   steal_grant,
  input  wire [255:0] steal_data,
  output wire         answer_valid,
  output wire         answer_stolen,
  output wire [2:0]   answer_tile,
  output wire [1:0]   answer_core,
  output reg  [63:0]  answer_data
);

  localparam DEPTH = 28;

  // Probe queue
  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [4:0] fill;

  wire queue_empty = (fill == 5'd0);
  wire [4:0] queue_head;

  reg [DEPTH*5-1:0] queue;
  assign queue_head = queue[read_pointer*5 +: 5];

  // Arrivals in age order
  wire       first_valid = probe_valid | neighbour_probe_valid;
  wire [4:0] first_entry = probe_valid ? {probe_tile, probe_core} : {neighbour_probe_tile, neighbour_probe_core};
  wire       second_valid = probe_valid & neighbour_probe_valid;
  wire [4:0] second_entry = {neighbour_probe_tile, neighbour_probe_core};

  // Serve register
  reg       serve_valid;
  reg [2:0] serve_tile;
  reg [1:0] serve_core;

  wire serve = serve_valid & answer_room;
  wire serve_free = ~serve_valid | serve;
  wire load_from_queue = serve_free & ~queue_empty;
  wire load_from_ring = serve_free & queue_empty & first_valid;

  always @(posedge clk) begin
    if (reset)
      serve_valid <= 1'b0;
    else if (serve_free)
      serve_valid <= ~queue_empty | first_valid;
  end

  always @(posedge clk) begin
    if (load_from_queue) begin
      serve_tile <= queue_head[4:2];
      serve_core <= queue_head[1:0];
    end else if (load_from_ring) begin
      serve_tile <= first_entry[4:2];
      serve_core <= first_entry[1:0];
    end
  end

  // Queue writes
  // The arrival that did not go to the serve register is written at the write
  // pointer, and a second arrival in the same cycle at the entry after it.
  wire       write_one = (first_valid & ~load_from_ring) | second_valid;
  wire [4:0] write_one_entry = load_from_ring ? second_entry : first_entry;
  wire       write_two = second_valid & ~load_from_ring;
  wire [4:0] write_pointer_next = (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
  wire [4:0] write_pointer_after = (write_pointer_next == DEPTH - 1) ? 5'd0 : write_pointer_next + 5'd1;
  wire [4:0] written = {4'd0, write_one} + {4'd0, write_two};

  // Write by entry with constant selects. A variable part-select on the left
  // becomes a negative shift in the flattened netlist, which Verilator misreads.
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      if (write_one & (write_pointer == entry[4:0]))
        queue[entry*5 +: 5] <= write_one_entry;
      if (write_two & (write_pointer_next == entry[4:0]))
        queue[entry*5 +: 5] <= second_entry;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      fill <= 5'd0;
    end else begin
      if (write_two)
        write_pointer <= write_pointer_after;
      else if (write_one)
        write_pointer <= write_pointer_next;
      if (load_from_queue)
        read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      fill <= fill + written - {4'd0, load_from_queue};
    end
  end

  // Deque choice, rotating after the last deque served
  reg [3:0] last_served;

  wire [3:0] eligible = ~deque_empty & ~tail_atomic;
  reg  [3:0] choice;
  reg        found;
  integer    start;
  integer    step;
  integer    bit_index;

  always @* begin
    choice = 4'd0;
    found = 1'b0;
    for (start = 0; start < 4; start = start + 1) begin
      for (step = 1; step <= 4; step = step + 1) begin
        if (last_served[start] & eligible[(start + step) % 4] & ~found) begin
          choice[(start + step) % 4] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign steal_request = {4{serve}} & choice;

  always @(posedge clk) begin
    if (reset)
      last_served <= 4'b1000;
    else if (serve & (|eligible))
      last_served <= choice;
  end

  // Answer
  assign answer_valid = serve;
  assign answer_stolen = |steal_grant;
  assign answer_tile = serve_tile;
  assign answer_core = serve_core;

  // The tail data is selected by the choice, in parallel with the arbiters, and
  // only the final gate waits for the grant. A refusal still carries payload 0.
  reg [63:0] chosen_data;

  always @* begin
    chosen_data = 64'd0;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
      chosen_data = chosen_data | ({64{choice[bit_index]}} & steal_data[bit_index*64 +: 64]);
  end

  always @* begin
    answer_data = {64{answer_stolen}} & chosen_data;
  end

endmodule
