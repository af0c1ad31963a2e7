// Ring checks bound into wsf_fabric for the Verilator runs of make bench
`timescale 1ns/1ps

module wsf_ring_checks #(
  parameter int SLOT_BOUND = 31,
  parameter int SLOT_BOUND_STOP0 = 47,
  parameter int NEIGHBOUR_BOUND_STOP0 = 1,
  parameter int DELIVERY_BOUND = 9
) (
  input wire        clk,
  input wire        reset,
  input wire [79:0] ring_out [0:7],
  input wire [7:0]  ring_out_taken,
  input wire [79:0] ring_in [0:7],
  input wire [79:0] ring_flit [0:7],
  input wire [79:0] ring_in_neighbour [0:7],
  input wire [79:0] config_flit,
  input wire        config_taken
);

  localparam int DECODER = 8;

  int errors = 0;
  int inject_wait [0:8];
  int inject_worst [0:8];
  int delivery_worst = 0;
  int delivered = 0;
  int marked [0:7];
  logic [79:0] last_ring [0:7];
  int marks_at_once = 0;
  int three_mark_cycles = 0;
  bit marks_case_seen = 0;
  int answer_pairs = 0;
  int probe_pairs = 0;
  bit decoder_first = 0;
  bit broadcast_entered = 0;
  int neighbour_delivered = 0;
  logic [79:0] last_out [0:7];

  // Flits taken by a stop and not yet seen on the destination's ring input, oldest first;
  // the input is 1 for ring_in_neighbour
  logic [74:0] pending_key [0:7][$];
  int pending_cycle [0:7][$];
  bit pending_input [0:7][$];

  function automatic int now();
    return wsf_fabric_tb.cycle;
  endfunction

  function automatic logic [74:0] flit_key(input logic [79:0] flit);
    return {flit[78:68], flit[63:0]};
  endfunction

  function automatic bit is_config(input logic [79:0] flit);
    return flit[78:77] == 2'd3;
  endfunction

  function automatic bit is_answer(input logic [79:0] flit);
    return flit[78:77] == 2'd1 || flit[78:77] == 2'd2;
  endfunction

  function automatic bit is_broadcast(input logic [79:0] flit);
    return flit[79] && flit[78:77] == 2'd3 && flit[68];
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: ring: %s", now(), message);
  endtask

  // A flit for the tile of its own stop leaves through N, every other one goes round to E
  task automatic expect_delivery(input int stop, input logic [79:0] flit);
    bit broadcast;
    broadcast = is_config(flit) && flit[68];
    for (int tile = 0; tile < 8; tile++) begin
      if (broadcast || flit[76:74] == tile) begin
        pending_key[tile].push_back(flit_key(flit));
        pending_cycle[tile].push_back(now());
        pending_input[tile].push_back(!broadcast && tile == stop);
      end
    end
  endtask

  task automatic deliver(input int tile, input bit neighbour, input logic [79:0] flit);
    int found;
    found = -1;
    if (flit[67:64] != 4'd0)
      fail($sformatf("%0s of tile %0d carries reservation bits %h", neighbour ? "ring_in_neighbour" : "ring_in", tile, flit[67:64]));
    for (int i = 0; i < pending_key[tile].size() && found < 0; i++)
      if (pending_key[tile][i] == flit_key(flit) && pending_input[tile][i] == neighbour)
        found = i;
    if (found >= 0 && is_config(flit))
      for (int i = 0; i < found; i++)
        if (pending_key[tile][i][74:73] == 2'd3)
          fail($sformatf("tile %0d received configuration flit %h ahead of an older one, %h", tile, flit, pending_key[tile][i]));
    if (found < 0) begin
      fail($sformatf("tile %0d received flit %h on %0s that no stop took for that input, or a second time", tile, flit,
                     neighbour ? "ring_in_neighbour" : "ring_in"));
      return;
    end
    if (now() - pending_cycle[tile][found] > DELIVERY_BOUND)
      fail($sformatf("flit %h reached tile %0d %0d cycles after it was taken, more than %0d", flit, tile,
                     now() - pending_cycle[tile][found], DELIVERY_BOUND));
    if (now() - pending_cycle[tile][found] > delivery_worst)
      delivery_worst = now() - pending_cycle[tile][found];
    pending_key[tile].delete(found);
    pending_cycle[tile].delete(found);
    pending_input[tile].delete(found);
    delivered = delivered + 1;
    if (neighbour)
      neighbour_delivered = neighbour_delivered + 1;
  endtask

  // Wait of the flit offered at a stop: none for the downstream tile, except at stop 0 where
  // tile 7 and the decoder share N
  task automatic count_wait(input int port, input int stop, input logic [79:0] flit, input bit waiting);
    int bound;
    string who;
    who = (port == DECODER) ? "the decoder" : $sformatf("tile %0d", port);
    if (!is_config(flit) || !flit[68])
      bound = (flit[76:74] == stop) ? ((stop == 0) ? NEIGHBOUR_BOUND_STOP0 : 0) : ((stop == 0) ? SLOT_BOUND_STOP0 : SLOT_BOUND);
    else
      bound = SLOT_BOUND_STOP0;
    if (waiting) begin
      inject_wait[port] = inject_wait[port] + 1;
      if (inject_wait[port] == bound + 1)
        fail($sformatf("flit %h of %0s waited more than %0d cycles at stop %0d", flit, who, bound, stop));
    end
    else
      inject_wait[port] = 0;
    if (inject_wait[port] > inject_worst[port])
      inject_worst[port] = inject_wait[port];
  endtask

  initial begin
    for (int port = 0; port < 9; port++) begin
      inject_wait[port] = 0;
      inject_worst[port] = 0;
    end
    for (int stop = 0; stop < 8; stop++)
      marked[stop] = 0;
  end

  // Sampled at the falling edge, when every register and every stop decision of the cycle is settled
  always @(negedge clk) begin
    if (reset !== 1'b0) begin
      for (int tile = 0; tile < 8; tile++) begin
        pending_key[tile].delete();
        pending_cycle[tile].delete();
        pending_input[tile].delete();
        inject_wait[tile] = 0;
      end
      inject_wait[DECODER] = 0;
      decoder_first = 0;
      broadcast_entered = 0;
    end
    else begin

      // tile ring_out ports, entering at the downstream stop
      for (int tile = 0; tile < 8; tile++) begin
        if (ring_out_taken[tile] && !ring_out[tile][79])
          fail($sformatf("ring_out_taken of tile %0d high without a flit", tile));
        if (inject_wait[tile] > 0 && ring_out[tile] !== last_out[tile])
          fail($sformatf("ring_out of tile %0d changed while it waited", tile));
        count_wait(tile, (tile + 1) % 8, ring_out[tile], ring_out[tile][79] && !ring_out_taken[tile]);
        if (ring_out[tile][79] && ring_out_taken[tile])
          expect_delivery((tile + 1) % 8, ring_out[tile]);
        last_out[tile] = ring_out[tile];
      end

      // decoder at stop 0, offered in every cycle until taken
      if (config_flit[79] && config_taken)
        expect_delivery(0, config_flit);
      count_wait(DECODER, 0, config_flit, config_flit[79] && !config_taken);

      // a marked slot reaches its holder empty or with a flit for the holder's tile, and no
      // flit passes its destination
      for (int stop = 0; stop < 8; stop++) begin
        logic [79:0] upstream;
        upstream = ring_flit[(stop + 7) % 8];
        if (upstream[67] && upstream[66:64] == stop && upstream[79] && (is_broadcast(upstream) || upstream[76:74] != stop))
          fail($sformatf("slot marked by stop %0d came back to it holding %h", stop, upstream));
        if (ring_flit[stop][79] && !is_broadcast(ring_flit[stop]) && ring_flit[stop][76:74] == stop)
          fail($sformatf("ring register of stop %0d holds flit %h for its own tile", stop, ring_flit[stop]));
      end
      if (is_broadcast(ring_flit[0]) && !broadcast_entered)
        fail($sformatf("ring register of stop 0 holds broadcast %h that the decoder did not just inject", ring_flit[0]));
      broadcast_entered = is_broadcast(config_flit) && config_taken;

      // Stop 0 priority between tile 7 and the decoder: when both can enter the same register,
      // the side holding the priority enters, and the priority passes whenever its holder
      // enters while the other side offers a flit
      if (ring_out[7][79] && config_flit[79]) begin
        logic [79:0] upstream;
        bit tile_neighbour;
        bit config_neighbour;
        bit slot_free;
        upstream = ring_flit[7];
        tile_neighbour = ring_out[7][76:74] == 3'd0;
        config_neighbour = !config_flit[68] && config_flit[76:74] == 3'd0;
        slot_free = (!upstream[79] || is_broadcast(upstream) || upstream[76:74] == 3'd0)
                    && !(upstream[67] && upstream[66:64] != 3'd0);
        if ((tile_neighbour && config_neighbour) || (!tile_neighbour && !config_neighbour && slot_free)) begin
          if (decoder_first && !config_taken)
            fail("stop 0 did not give the decoder its turn over tile 7");
          if (!decoder_first && !ring_out_taken[7])
            fail("stop 0 did not give tile 7 its turn over the decoder");
        end
        if (decoder_first ? config_taken : ring_out_taken[7])
          decoder_first = !decoder_first;
      end

      // covers: marks held at once, two probes or two answers reaching one tile in one cycle
      begin
        bit [7:0] holders;
        int count;
        holders = 0;
        for (int stop = 0; stop < 8; stop++)
          if (ring_flit[stop][67])
            holders[ring_flit[stop][66:64]] = 1;
        count = $countones(holders);
        if (count > marks_at_once)
          marks_at_once = count;
        if (wsf_fabric_tb.marks_case) begin
          marks_case_seen = 1;
          if (count >= 3)
            three_mark_cycles = three_mark_cycles + 1;
        end
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (ring_in[tile][79] && ring_in_neighbour[tile][79] && ring_in[tile][78:77] == 2'd0 && ring_in_neighbour[tile][78:77] == 2'd0)
          probe_pairs = probe_pairs + 1;
        if (ring_in[tile][79] && ring_in_neighbour[tile][79] && is_answer(ring_in[tile]) && is_answer(ring_in_neighbour[tile]))
          answer_pairs = answer_pairs + 1;
      end

      // marks set, to explain a lost answer; a slot marked by stop k leaves k with the mark,
      // and k may mark only a flit that carries no mark
      for (int stop = 0; stop < 8; stop++)
        if (ring_flit[stop][67] && ring_flit[stop][66:64] == stop
            && !(last_ring[(stop + 7) % 8][67] && last_ring[(stop + 7) % 8][66:64] == stop)) begin
          marked[stop] = marked[stop] + 1;
          if (last_ring[(stop + 7) % 8][67])
            fail($sformatf("stop %0d marked flit %h, which carried the mark of stop %0d", stop, last_ring[(stop + 7) % 8],
                           last_ring[(stop + 7) % 8][66:64]));
        end
      for (int stop = 0; stop < 8; stop++)
        last_ring[stop] = ring_flit[stop];

      // deliveries on both ring inputs
      for (int tile = 0; tile < 8; tile++) begin
        if (ring_in[tile][79])
          deliver(tile, 0, ring_in[tile]);
        if (ring_in_neighbour[tile][79])
          deliver(tile, 1, ring_in_neighbour[tile]);
        if (ring_in[tile][79] && ring_in_neighbour[tile][79] && is_config(ring_in[tile]) && is_config(ring_in_neighbour[tile]))
          fail($sformatf("tile %0d holds two configuration flits in one cycle", tile));
        if (pending_cycle[tile].size() > 0 && now() - pending_cycle[tile][0] == DELIVERY_BOUND + 1)
          fail($sformatf("flit %h for tile %0d taken in cycle %0d not delivered within %0d cycles", pending_key[tile][0], tile,
                         pending_cycle[tile][0], DELIVERY_BOUND));
      end
    end
  end

  // The bench prints its verdict last; a ring error overrides it
  final begin
    $display("- ring: longest waits of tiles 0..7 and the decoder for their stops: %0d %0d %0d %0d %0d %0d %0d %0d, %0d",
             inject_worst[0], inject_worst[1], inject_worst[2], inject_worst[3], inject_worst[4], inject_worst[5],
             inject_worst[6], inject_worst[7], inject_worst[DECODER]);
    $display("- ring: %0d flits delivered, %0d of them through a neighbour register, longest delivery %0d cycles", delivered,
             neighbour_delivered, delivery_worst);
    $display("- ring: marks set by stops 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", marked[0], marked[1], marked[2],
             marked[3], marked[4], marked[5], marked[6], marked[7]);
    $display("- ring: at most %0d stops held a mark at once; %0d probe pairs and %0d answer pairs reached a tile in one cycle",
             marks_at_once, probe_pairs, answer_pairs);
    if (marks_case_seen) begin
      $display("- ring: three or more stops held a mark in %0d cycles of the three-marks case", three_mark_cycles);
      if (three_mark_cycles == 0)
        fail("the three-marks case never had three stops holding a mark at once");
    end
    if (errors != 0) begin
      $display("ring: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule

bind wsf_fabric wsf_ring_checks u_ring_checks (
  .clk               (clk),
  .reset             (top_logic),
  .ring_out          (ring_out),
  .ring_out_taken    (ring_out_taken),
  .ring_in           (ring_in),
  .ring_in_neighbour (ring_in_neighbour),
  .ring_flit         (ring_flit),
  .config_flit       (config_flit),
  .config_taken      (config_taken)
);
