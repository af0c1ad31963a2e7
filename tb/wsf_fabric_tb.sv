// Self-checking testbench of wsf_fabric
`timescale 1ns/1ps

module wsf_fabric_tb;

  import wsf_model_pkg::*;

  // Ports
  reg clk;
  reg rst_n;
  reg [31:0] core_push_valid;
  wire [31:0] core_push_ready;
  reg [2047:0] core_push_data;
  wire [31:0] core_pop_valid;
  reg [31:0] core_pop_ready;
  wire [2047:0] core_pop_data;
  reg ingress_tvalid;
  wire ingress_tready;
  reg ingress_tuser;
  reg [63:0] ingress_tdata;
  wire fabric_idle;
  wire [7:0] monitor_alarm;
  wire [63:0] monitor_code;
  reg scan_en;
  reg [33:0] scan_in;
  wire [33:0] scan_out;

  wsf_fabric dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_push_valid(core_push_valid),
    .core_push_ready(core_push_ready),
    .core_push_data(core_push_data),
    .core_pop_valid(core_pop_valid),
    .core_pop_ready(core_pop_ready),
    .core_pop_data(core_pop_data),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tuser(ingress_tuser),
    .ingress_tdata(ingress_tdata),
    .fabric_idle(fabric_idle),
    .monitor_alarm(monitor_alarm),
    .monitor_code(monitor_code),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register addresses
  localparam int STEAL_THRESHOLD = 8'h00;
  localparam int VICTIM_MODE = 8'h01;
  localparam int FIXED_VICTIM = 8'h02;
  localparam int PROBE_ENABLE = 8'h03;
  localparam int MONITOR_ENABLE = 8'h04;
  localparam int BROADCAST = 8;
  localparam int FABRIC_TOP = 15;
  localparam int INGRESS_SIZE = 4096;
  localparam int INGRESS_BOUND = 64;
  localparam int LOG_SIZE = 262144;

  // Run control
  reg [127:0] test_name;
  int seed;
  real period_ns;
  int cycle;
  int cycle_limit;
  int errors;
  int random_state;

  // Core drivers
  int push_left [0:31];
  int push_percent [0:31];
  int atomic_percent [0:31];
  bit push_pending [0:31];
  logic [63:0] push_word [0:31];
  int push_id [0:31];
  bit pattern_on [0:31];
  logic [63:0] pattern_bits [0:31];
  int pattern_position [0:31];
  int pop_left [0:31];
  int pop_percent [0:31];

  // Ingress driver
  logic [63:0] ingress_word [0:INGRESS_SIZE-1];
  bit ingress_config [0:INGRESS_SIZE-1];
  int ingress_head;
  int ingress_tail;
  bit ingress_hold;
  int ingress_percent;
  int ingress_auto_left;
  int ingress_auto_atomic;
  int ingress_accepted = 0;
  int ingress_last_accept;
  int ingress_stall;
  int ingress_stall_max;
  bit ingress_bounded;

  int config_latency_max;

  // Mirrors of the configuration
  logic [4:0] flow_table [0:63];

  // Statistics
  int push_count [0:31];
  int pop_count [0:31];
  int stolen_count [0:31];
  int push_window [0:31];
  int pop_window [0:31];
  int missed_push [0:31];
  int missed_pop [0:31];
  int missed_push_cycle [0:31];
  int missed_pop_cycle [0:31];
  bit window_open;
  bit [31:0] window_cores;
  int pushes_total = 0;
  int pops_total = 0;

  // Logs
  int push_log_id [0:LOG_SIZE-1];
  int push_log_core [0:LOG_SIZE-1];
  int push_log_cycle [0:LOG_SIZE-1];
  int push_log_count = 0;
  int pop_log_id [0:LOG_SIZE-1];
  int pop_log_core [0:LOG_SIZE-1];
  int pop_log_cycle [0:LOG_SIZE-1];
  int pop_log_count = 0;
  int next_id;

  // Reset tracking
  bit [7:0] reset_history;
  bit reset_seen;
  int reset_released;
  bit [31:0] last_pop_valid;
  bit [31:0] last_pop_ready;
  logic [2047:0] last_pop_data;
  bit [31:0] held_history;
  int reset_high_run;

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1198;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Random numbers (xorshift, same sequence in every simulator)
  function automatic int next_random(input int state);
    bit [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return int'(x);
  endfunction

  task automatic random_number(output int value);
    random_state = next_random(random_state);
    value = random_state & 32'h7FFFFFFF;
  endtask

  task automatic random_percent(output int value);
    int r;
    random_number(r);
    value = r % 100;
  endtask

  // Reporting
  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    // nothing may print after the verdict
    forever
      @(negedge clk);
  endtask

  function automatic int tile_of(input int core);
    return core / 4;
  endfunction

  // Passes in a row, up to 32, in which the scoreboard held no descriptor
  function automatic int idle_passes(input bit [31:0] history);
    int n;
    n = 0;
    while (n < 32 && history[n] == 1'b0)
      n = n + 1;
    return n;
  endfunction

  // One cycle of drivers and monitors, run at the falling edge
  // Outputs sampled here were set by the rising edge just passed, and the inputs set here
  // are taken at the next rising edge, so a transfer is decided in this task.
  event stepped;

  task automatic step();
    @(stepped);
  endtask

  // Drivers and monitors, one pass at every falling edge
  always @(negedge clk) begin : cycle_pass
    int r;
    int status;
    int id;
    int core;
    bit handshake_reset;
    logic [63:0] word;
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      error("watchdog: cycle limit reached");
      finish_bench();
    end

    // reset pipeline: bit k is rst_n as sampled k edges ago
    reset_history = {reset_history[6:0], rst_n};
    reset_high_run = rst_n ? reset_high_run + 1 : 0;
    handshake_reset = !reset_history[4] || !reset_history[5];
    if (handshake_reset && reset_seen) begin
      if (core_push_ready !== 32'h0)
        error($sformatf("core_push_ready %h during reset", core_push_ready));
      if (core_pop_valid !== 32'h0)
        error($sformatf("core_pop_valid %h during reset", core_pop_valid));
      if (ingress_tready !== 1'b0)
        error($sformatf("ingress_tready %b during reset", ingress_tready));
    end
    if (!reset_history[4])
      reset_seen = 1;
    if (reset_seen && reset_history == 8'hFF && reset_released >= 0) begin
      if ((^core_push_ready) === 1'bx || (^core_pop_valid) === 1'bx || ingress_tready === 1'bx)
        error("unknown handshake output after reset");
      if (fabric_idle === 1'bx || (^monitor_alarm) === 1'bx || (^monitor_code) === 1'bx)
        error("unknown status output after reset");
      if (monitor_alarm !== 8'h00)
        error($sformatf("monitor_alarm %h", monitor_alarm));
    end

    // a presented descriptor stays until it is taken
    if (reset_seen && !handshake_reset) begin
      for (int c = 0; c < 32; c++) begin
        if (last_pop_valid[c] && !last_pop_ready[c]) begin
          if (core_pop_valid[c] !== 1'b1)
            error($sformatf("core %0d dropped core_pop_valid before it was accepted", c));
          else if (core_pop_data[64*c +: 64] !== last_pop_data[64*c +: 64])
            error($sformatf("core %0d changed core_pop_data while waiting", c));
        end
      end
    end

    // idle flag against what the scoreboard holds
    held_history = {held_history[30:0], sb_held != 0};
    if (fabric_idle === 1'b1 && (held_history[11:5] != 0) && !handshake_reset && reset_history == 8'hFF)
      error($sformatf("fabric_idle high while %0d descriptors are held", sb_held));
    // and high once nothing has been held for long enough (interface specification, section
    // Idle and monitor). The edge after the last pass that saw a descriptor held ends its
    // holding, tile_idle rises at the next edge and fabric_idle after the 17th quiet edge, so
    // it is high from the 19th pass that sees none. After reset it rises after f21, which is
    // the 22nd pass with rst_n high. Probes, refusals and configuration flits do not count, so
    // no ring traffic of theirs may hold it low.
    if (fabric_idle !== 1'b1 && held_history[18:0] == 0 && reset_high_run >= 22)
      error($sformatf("fabric_idle low with no descriptor held for %0d cycles", idle_passes(held_history)));

    if (next_id >= MAX_ID - 64) begin
      error("testbench descriptor ids exhausted");
      finish_bench();
    end

    // push drivers
    for (int c = 0; c < 32; c++) begin
      if (!push_pending[c] && push_left[c] != 0) begin
        random_percent(r);
        if (r < push_percent[c]) begin
          bit atomic;
          if (pattern_on[c]) begin
            atomic = pattern_bits[c][pattern_position[c]];
            pattern_position[c] = pattern_position[c] + 1;
          end
          else begin
            random_percent(r);
            atomic = r < atomic_percent[c];
          end
          push_id[c] = next_id;
          push_word[c] = make_desc(next_id, atomic, alternating_flow(next_id));
          next_id = next_id + 1;
          push_pending[c] = 1;
        end
      end
      core_push_valid[c] = push_pending[c];
      core_push_data[64*c +: 64] = push_pending[c] ? push_word[c] : 64'h0;
    end

    // pop drivers
    for (int c = 0; c < 32; c++) begin
      random_percent(r);
      core_pop_ready[c] = pop_left[c] != 0 && r < pop_percent[c];
    end

    // ingress driver
    if (!ingress_hold && ingress_head == ingress_tail && ingress_auto_left > 0) begin
      random_number(r);
      random_percent(status);
      ingress_enqueue_descriptor(r[5:0], status < ingress_auto_atomic, r[15:6]);
      ingress_auto_left = ingress_auto_left - 1;
    end
    if (!ingress_hold && ingress_head != ingress_tail) begin
      random_percent(r);
      if (r < ingress_percent)
        ingress_hold = 1;
    end
    ingress_tvalid = ingress_hold;
    ingress_tuser = ingress_hold ? ingress_config[ingress_head % INGRESS_SIZE] : 1'b0;
    ingress_tdata = ingress_hold ? ingress_word[ingress_head % INGRESS_SIZE] : 64'h0;

    // transfers at the next edge
    for (int c = 0; c < 32; c++) begin
      if (core_push_valid[c] && core_push_ready[c] === 1'b1) begin
        sb_add(push_id[c], push_word[c], c);
        push_log_id[push_log_count % LOG_SIZE] = push_id[c];
        push_log_core[push_log_count % LOG_SIZE] = c;
        push_log_cycle[push_log_count % LOG_SIZE] = cycle;
        push_log_count = push_log_count + 1;
        push_pending[c] = 0;
        if (push_left[c] > 0)
          push_left[c] = push_left[c] - 1;
        push_count[c] = push_count[c] + 1;
        pushes_total = pushes_total + 1;
        if (window_open)
          push_window[c] = push_window[c] + 1;
      end
      else if (window_open && window_cores[c]) begin
        if (missed_push[c] == 0)
          missed_push_cycle[c] = cycle;
        missed_push[c] = missed_push[c] + 1;
      end

      if (core_pop_ready[c] && core_pop_valid[c] === 1'b1) begin
        word = core_pop_data[64*c +: 64];
        sb_pop(c, word, status, id);
        case (status)
          POP_UNKNOWN: error($sformatf("core %0d popped unknown descriptor %h", c, word));
          POP_DUPLICATE: error($sformatf("core %0d popped descriptor %0d a second time (first at core %0d)", c, id, sb_pop_core[id]));
          POP_FLUSHED: error($sformatf("core %0d popped descriptor %0d that reset removed", c, id));
          POP_CORRUPT: error($sformatf("core %0d popped descriptor %0d as %h, pushed as %h", c, id, word, sb_word[id]));
          POP_WRONG_CORE: error($sformatf("core %0d popped descriptor %0d of core %0d in its own tile", c, id, sb_home[id]));
          POP_ATOMIC_STOLEN: error($sformatf("atomic descriptor %0d of core %0d left its tile to core %0d", id, sb_home[id], c));
          default: ;
        endcase
        if (status == POP_STOLEN || status == POP_ATOMIC_STOLEN)
          stolen_count[c] = stolen_count[c] + 1;
        pop_log_id[pop_log_count % LOG_SIZE] = id;
        pop_log_core[pop_log_count % LOG_SIZE] = c;
        pop_log_cycle[pop_log_count % LOG_SIZE] = cycle;
        pop_log_count = pop_log_count + 1;
        if (pop_left[c] > 0)
          pop_left[c] = pop_left[c] - 1;
        pop_count[c] = pop_count[c] + 1;
        pops_total = pops_total + 1;
        if (window_open)
          pop_window[c] = pop_window[c] + 1;
      end
      else if (window_open && window_cores[c]) begin
        if (missed_pop[c] == 0)
          missed_pop_cycle[c] = cycle;
        missed_pop[c] = missed_pop[c] + 1;
      end
    end

    if (ingress_hold) begin
      if (ingress_tready === 1'b1) begin
        ingress_accept(ingress_config[ingress_head % INGRESS_SIZE], ingress_word[ingress_head % INGRESS_SIZE]);
        ingress_head = ingress_head + 1;
        ingress_hold = 0;
        ingress_stall = 0;
      end
      else begin
        ingress_stall = ingress_stall + 1;
        if (ingress_stall > ingress_stall_max)
          ingress_stall_max = ingress_stall;
        if (ingress_bounded && ingress_stall == INGRESS_BOUND + 1)
          error($sformatf("ingress beat waited more than %0d cycles", INGRESS_BOUND));
      end
    end

    last_pop_valid = core_pop_valid;
    last_pop_ready = core_pop_ready;
    last_pop_data = core_pop_data;
    -> stepped;
  end

  // Ingress
  task automatic ingress_push(input bit is_config, input logic [63:0] word);
    if (ingress_tail - ingress_head >= INGRESS_SIZE)
      error("ingress queue overflow in the testbench");
    ingress_word[ingress_tail % INGRESS_SIZE] = word;
    ingress_config[ingress_tail % INGRESS_SIZE] = is_config;
    ingress_tail = ingress_tail + 1;
  endtask

  task automatic ingress_enqueue_descriptor(input logic [5:0] hash, input bit atomic, input logic [9:0] spread);
    ingress_push(0, make_desc(next_id, atomic, flow_for_hash(hash, spread)));
    next_id = next_id + 1;
  endtask

  task automatic ingress_accept(input bit is_config, input logic [63:0] word);
    int target;
    int address;
    ingress_accepted = ingress_accepted + 1;
    ingress_last_accept = cycle;
    if (is_config) begin
      target = word[63:60];
      address = word[59:52];
      if (target == FABRIC_TOP && address < 64)
        flow_table[address] = word[4:0];
    end
    else
      sb_add(desc_id(word), word, flow_table[flow_hash(word[62:47])]);
  endtask

  task automatic configure(input int target, input int address, input logic [31:0] data);
    ingress_push(1, config_beat(target, address, data));
  endtask

  // Waits until every queued ingress beat is accepted, then lets it settle
  task automatic wait_ingress(input int settle);
    int start;
    start = cycle;
    while (ingress_head != ingress_tail || ingress_hold) begin
      step();
      if (cycle - start > 2000) begin
        error("ingress beats not accepted within 2000 cycles");
        return;
      end
    end
    run(settle);
  endtask

  task automatic run(input int cycles);
    for (int i = 0; i < cycles; i++)
      step();
  endtask

  // Driver settings
  task automatic pushes(input int core, input int count, input int percent, input int atomic);
    push_left[core] = count;
    push_percent[core] = percent;
    atomic_percent[core] = atomic;
    pattern_on[core] = 0;
  endtask

  task automatic pushes_pattern(input int core, input int count, input logic [63:0] atomic_bits);
    push_left[core] = count;
    push_percent[core] = 100;
    pattern_on[core] = 1;
    pattern_bits[core] = atomic_bits;
    pattern_position[core] = 0;
  endtask

  task automatic pops(input int core, input int count, input int percent);
    pop_left[core] = count;
    pop_percent[core] = percent;
  endtask

  task automatic all_pushes(input int count, input int percent, input int atomic);
    for (int c = 0; c < 32; c++)
      pushes(c, count, percent, atomic);
  endtask

  task automatic all_pops(input int count, input int percent);
    for (int c = 0; c < 32; c++)
      pops(c, count, percent);
  endtask

  task automatic wait_pushes(input int core, input int limit);
    int start;
    start = cycle;
    while (push_left[core] != 0 || push_pending[core]) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("core %0d pushes not accepted within %0d cycles", core, limit));
        return;
      end
    end
  endtask

  task automatic wait_all_pushes(input int limit);
    for (int c = 0; c < 32; c++)
      wait_pushes(c, limit);
  endtask

  task automatic reset_statistics();
    for (int c = 0; c < 32; c++) begin
      stolen_count[c] = 0;
      push_window[c] = 0;
      pop_window[c] = 0;
      missed_push[c] = 0;
      missed_pop[c] = 0;
    end
  endtask

  function automatic int stolen_total();
    int total;
    total = 0;
    for (int c = 0; c < 32; c++)
      total = total + stolen_count[c];
    return total;
  endfunction

  function automatic int stolen_in_tile(input int tile);
    int total;
    total = 0;
    for (int c = 4 * tile; c < 4 * tile + 4; c++)
      total = total + stolen_count[c];
    return total;
  endfunction

  // Reset
  // rst_n is held low for the given number of cycles; reset_released counts the cycles since
  // it rose. Every descriptor held when the logic enters reset is lost.
  task automatic apply_reset(input int low_cycles);
    int flushed;
    rst_n = 0;
    reset_released = -1;
    run(low_cycles);
    rst_n = 1;
    sb_flush(flushed);
    for (int i = 0; i < 64; i++)
      flow_table[i] = i[4:0];
    reset_released = 0;
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = cycle;
    while (core_push_ready !== 32'hFFFFFFFF || ingress_tready !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        error("handshake outputs not ready after reset");
        return;
      end
    end
  endtask

  task automatic start_reset(input int low_cycles);
    apply_reset(low_cycles);
    wait_ready(40);
  endtask

  // Every tile stops probing; in-flight answers come back
  task automatic quiet();
    configure(BROADCAST, STEAL_THRESHOLD, 0);
    wait_ingress(60);
  endtask

  // Ingress waits are bounded only while the cores drain their deques. A core that pushes
  // faster than it pops keeps its deque full, and its tile's credits with it.
  task automatic bound_ingress();
    ingress_bounded = 1;
    ingress_stall = 0;
  endtask

  // Drain: stop every source, pop everything, then the fabric must go idle
  task automatic drain(input int limit);
    int start;
    int shown;
    for (int c = 0; c < 32; c++)
      push_left[c] = 0;
    ingress_auto_left = 0;
    all_pops(-1, 100);
    bound_ingress();
    wait_all_pushes(400);
    wait_ingress(0);
    start = cycle;
    while (sb_held != 0 && cycle - start < limit)
      step();
    if (sb_held != 0) begin
      error($sformatf("%0d descriptors never reached a core after the drain", sb_held));
      shown = 0;
      for (int id = 0; id < sb_top_id && shown < 8; id++) begin
        if (sb_state[id] == HELD) begin
          $display("  lost descriptor %0d of core %0d (%h)", id, sb_home[id], sb_word[id]);
          shown = shown + 1;
        end
      end
    end
    start = cycle;
    while (fabric_idle !== 1'b1 && cycle - start < 60)
      step();
    if (fabric_idle !== 1'b1)
      error("fabric_idle not raised after the drain");
    run(20);
  endtask

  // Victim loading: the first two pushes fill the pop buffer, the rest stay in the deque
  task automatic load_core(input int core, input int count);
    pops(core, 0, 0);
    pushes(core, count, 100, 0);
  endtask

  // Fills the given cores with their pops held off until core_push_ready stays low. The push
  // port's register and skid (3) and the two take entries are full then, so every core must
  // have accepted DEQUE_DEPTH + 5.
  task automatic fill_cores(input bit [31:0] cores, output int depth);
    int accepted_before [0:31];
    int low [0:31];
    int held;
    int start;
    bit settling;
    depth = 0;
    for (int c = 0; c < 32; c++) begin
      accepted_before[c] = push_count[c];
      low[c] = 0;
      if (cores[c]) begin
        pops(c, 0, 0);
        pushes(c, 64, 100, 0);
      end
    end
    start = cycle;
    settling = 1;
    while (settling && cycle - start < 200) begin
      step();
      settling = 0;
      for (int c = 0; c < 32; c++) begin
        if (cores[c]) begin
          low[c] = core_push_ready[c] ? 0 : low[c] + 1;
          if (low[c] < 12)
            settling = 1;
        end
      end
    end
    if (settling)
      error("core_push_ready still high 200 cycles into the fill");
    for (int c = 0; c < 32; c++) begin
      if (cores[c]) begin
        push_left[c] = 0;
        push_pending[c] = 0;
        held = push_count[c] - accepted_before[c];
        if (depth == 0)
          depth = held - 5;
        else if (held - 5 != depth)
          error($sformatf("core %0d took %0d descriptors until full, another core %0d", c, held, depth + 5));
      end
    end
    if (depth < 8 || depth > 14)
      error($sformatf("a full core holds %0d descriptors, so DEQUE_DEPTH %0d is outside 8 to 14", depth + 5, depth));
  endtask

  // Pops one descriptor at a core and returns its id
  task automatic pop_one(input int core, input int limit, output int id);
    int start;
    int previous;
    start = cycle;
    previous = pop_count[core];
    pops(core, 1, 100);
    while (pop_count[core] == previous && cycle - start < limit)
      step();
    pops(core, 0, 0);
    step();
    if (pop_count[core] == previous) begin
      error($sformatf("core %0d presented nothing within %0d cycles", core, limit));
      id = -1;
    end
    else
      id = pop_log_id[(pop_log_count - 1) % LOG_SIZE];
  endtask

  // Waits for a presented descriptor without taking it
  task automatic wait_presented(input int core, input int limit);
    int start;
    start = cycle;
    while (core_pop_valid[core] !== 1'b1 && cycle - start < limit)
      step();
    if (core_pop_valid[core] !== 1'b1)
      error($sformatf("core %0d presented nothing within %0d cycles", core, limit));
  endtask

  function automatic int presented_id(input int core);
    return desc_id(core_pop_data[64*core +: 64]);
  endfunction

  function automatic bit [7:0] monitor_byte(input int tile);
    return monitor_code[8*tile +: 8];
  endfunction

  // Waits up to the bound for every tile's monitor_code to match, then checks it
  task automatic await_monitor(input bit [7:0] enables, input int limit, input string when);
    int start;
    bit match;
    start = cycle;
    match = 0;
    while (!match && cycle - start < limit) begin
      match = 1;
      for (int t = 0; t < 8; t++)
        if (monitor_byte(t) !== (enables[t] ? 8'h5A : 8'h00))
          match = 0;
      if (!match)
        step();
    end
    if (cycle - start > config_latency_max)
      config_latency_max = cycle - start;
    expect_monitor(enables, when);
  endtask

  task automatic expect_monitor(input bit [7:0] enables, input string when);
    for (int t = 0; t < 8; t++) begin
      if (monitor_byte(t) !== (enables[t] ? 8'h5A : 8'h00))
        error($sformatf("%s: tile %0d monitor_code %h, expected %h", when, t, monitor_byte(t), enables[t] ? 8'h5A : 8'h00));
    end
  endtask

  // Holds every tile's monitor_code at the expected value for the given number of cycles
  task automatic watch_monitor(input bit [7:0] enables, input int cycles, input string when);
    for (int i = 0; i < cycles; i++) begin
      step();
      for (int t = 0; t < 8; t++)
        if (monitor_byte(t) !== (enables[t] ? 8'h5A : 8'h00)) begin
          error($sformatf("%s: tile %0d monitor_code %h in cycle %0d of %0d", when, t, monitor_byte(t), i, cycles));
          return;
        end
    end
  endtask

  // Loads only the given tile and waits until every core of the thief tiles presents a
  // descriptor of it; the other cores must present nothing
  task automatic steal_round(input int victim_tile, input bit [7:0] thieves, input bit load, input int limit,
                             input string when);
    int start;
    bit everyone;
    for (int c = 0; c < 32; c++)
      pops(c, 0, 0);
    for (int c = 4 * victim_tile; c < 4 * victim_tile + 4 && load; c++)
      pushes(c, 12, 100, 0);
    start = cycle;
    everyone = 0;
    while (!everyone && cycle - start < limit) begin
      step();
      everyone = 1;
      for (int c = 0; c < 32; c++)
        if (thieves[c / 4] && core_pop_valid[c] !== 1'b1)
          everyone = 0;
    end
    for (int c = 0; c < 32; c++) begin
      if (c / 4 == victim_tile)
        ;
      else if (thieves[c / 4] && core_pop_valid[c] !== 1'b1)
        error($sformatf("%s: core %0d stole nothing from tile %0d", when, c, victim_tile));
      else if (thieves[c / 4] && sb_home[presented_id(c)] / 4 != victim_tile)
        error($sformatf("%s: core %0d presents a descriptor of tile %0d", when, c, sb_home[presented_id(c)] / 4));
      else if (!thieves[c / 4] && core_pop_valid[c] === 1'b1)
        error($sformatf("%s: core %0d of a tile that may not probe holds a stolen descriptor", when, c));
    end
  endtask

  // Every tile register and FLOW_TABLE entry at its reset value, seen through its effect.
  // A stray configuration write after reset would show as one of these.
  task automatic check_reset_values(input string when);
    int early;
    watch_monitor(8'hFF, 80, {when, ": MONITOR_ENABLE"});
    traffic_off();
    drain(1000);

    // STEAL_THRESHOLD 1: a core presenting one local descriptor does not probe, and probes
    // once it is taken. PROBE_ENABLE 0xF and VICTIM_MODE 0: every core finds tile 3 by rotation.
    for (int c = 0; c < 32; c++) begin
      pops(c, 0, 0);
      if (c / 4 != 3)
        pushes(c, 1, 100, 0);
    end
    wait_all_pushes(100);
    run(40);
    for (int c = 12; c < 16; c++)
      pushes(c, 12, 100, 0);
    run(100);
    for (int c = 0; c < 32; c++)
      if (c / 4 != 3)
        pops(c, 1, 100);
    run(8);
    early = 0;
    for (int c = 0; c < 32; c++)
      if (c / 4 != 3 && core_pop_valid[c] === 1'b1)
        early = early + 1;
    if (early != 0)
      error($sformatf("%s: %0d cores had stolen while a local descriptor was presented (STEAL_THRESHOLD above 1)", when, early));
    steal_round(3, 8'b11110111, 0, 400, {when, ": threshold, probe enable and rotation"});
    drain(1000);

    // FIXED_VICTIM 0: in fixed mode every other tile steals from tile 0
    configure(BROADCAST, VICTIM_MODE, 1);
    wait_ingress(20);
    steal_round(0, 8'b11111110, 1, 400, {when, ": fixed victim"});
    drain(1000);

    // FLOW_TABLE: with probing off, each hash value reaches its own core
    quiet();
    drain(600);
    for (int i = 0; i < 64; i++)
      ingress_enqueue_descriptor(i[5:0], 0, 10'h2A5);
    reset_statistics();
    wait_ingress(60);
    if (stolen_total() != 0)
      error($sformatf("%s: flow table not at reset values", when));
    drain(300);
  endtask

  // Tests

  // Deque races
  // Thief X (tile 2 core 0) probes victim Y (tile 3 core 0). X takes its last descriptor at
  // edge E0, so it probes once; Y frees its pop buffer at E0+o and offers a push at E0+a.
  // Outcomes are matched with the race model, the unknown pipeline offsets being fitted
  // once for the whole run.
  localparam int THIEF = 8;
  localparam int VICTIM = 12;
  localparam int SCENARIOS = 64;
  int scenario_count;
  int scenario_depth_count [0:SCENARIOS-1];
  int scenario_pending [0:SCENARIOS-1];
  int scenario_pop [0:SCENARIOS-1];
  int scenario_push [0:SCENARIOS-1];
  int scenario_thief [0:SCENARIOS-1];
  int scenario_drain [0:SCENARIOS-1][0:15];
  int scenario_drain_count [0:SCENARIOS-1];
  bit scenario_full [0:SCENARIOS-1];
  int victim_ids [0:63];
  int victim_id_count;

  function automatic int victim_index(input int id);
    for (int i = 0; i < victim_id_count; i++)
      if (victim_ids[i] == id)
        return i + 1;
    return -1;
  endfunction

  task automatic race_scenario(input int count, input bit full, input bit do_pop, input int pop_at,
                               input bit do_push, input int push_at);
    int log_start;
    int accepted;
    int stall;
    int first;
    int last;
    int push_accept;
    int extra_id;
    int thief_answer;
    int id;
    int index;
    int start;
    int s;
    int thief_new;
    bit victim_remaining;
    s = scenario_count;
    log_start = push_log_count;

    // victim deque
    if (full) begin
      pushes(VICTIM, 64, 100, 0);
      stall = 0;
      while (stall < 12) begin
        step();
        stall = core_push_ready[VICTIM] ? 0 : stall + 1;
      end
      push_left[VICTIM] = 0;
      push_pending[VICTIM] = 0;
    end
    else begin
      pushes(VICTIM, count + 2, 100, 0);
      wait_pushes(VICTIM, 100);
      run(12);
    end
    victim_id_count = 0;
    for (int k = log_start; k < push_log_count; k++) begin
      if (push_log_core[k % LOG_SIZE] == VICTIM) begin
        victim_ids[victim_id_count] = push_log_id[k % LOG_SIZE];
        victim_id_count = victim_id_count + 1;
      end
    end
    accepted = victim_id_count;
    if (core_pop_valid[THIEF] !== 1'b1 || core_pop_valid[VICTIM] !== 1'b1)
      error("race setup: thief or victim presents nothing");

    // race, cycle index relative to E0
    first = 0;
    if (do_pop && pop_at < first)
      first = pop_at;
    if (do_push && push_at < first)
      first = push_at;
    first = first - 2;
    last = 60;
    push_accept = NO_CYCLE;
    extra_id = -1;
    for (int c = first; c <= last; c++) begin
      pops(THIEF, (c == 0) ? 1 : 0, 100);
      pops(VICTIM, (do_pop && c == pop_at) ? 1 : 0, 100);
      if (do_push && c == push_at)
        pushes(VICTIM, 1, 100, 0);
      if (c == 8)
        pushes(THIEF, 1, 100, 0);
      step();
      if (c == 0 && !core_pop_ready[THIEF])
        error("race: thief pop not offered");
      if (do_pop && c == pop_at && !(core_pop_ready[VICTIM] && core_pop_valid[VICTIM]))
        error("race: victim pop not accepted");
      for (int k = push_log_count - 2; k < push_log_count; k++) begin
        if (do_push && push_accept == NO_CYCLE && k >= 0 && push_log_core[k % LOG_SIZE] == VICTIM
            && push_log_cycle[k % LOG_SIZE] == cycle) begin
          push_accept = c;
          extra_id = push_log_id[k % LOG_SIZE];
        end
      end
    end
    pops(THIEF, 0, 0);
    pops(VICTIM, 0, 0);

    // thief: one more descriptor of its own, then pop the one pushed in the race and the answer
    wait_pushes(THIEF, 50);
    thief_new = -1;
    for (int k = log_start; k < push_log_count; k++)
      if (push_log_core[k % LOG_SIZE] == THIEF)
        thief_new = push_log_id[k % LOG_SIZE];
    pushes(THIEF, 1, 100, 0);
    wait_pushes(THIEF, 50);
    run(10);
    thief_answer = 0;
    start = cycle;
    while (cycle - start < 100) begin
      wait_presented(THIEF, 40);
      id = presented_id(THIEF);
      if (id == thief_new || victim_index(id) > 0 || id == extra_id) begin
        pop_one(THIEF, 10, id);
        if (id != thief_new)
          thief_answer = (id == extra_id) ? EXTRA : victim_index(id);
      end
      else
        break;
    end
    if (sb_state[thief_new] != POPPED)
      error("race: thief descriptor pushed in the race not seen");

    // victim drain
    scenario_drain_count[s] = 0;
    victim_remaining = 1;
    start = cycle;
    while (victim_remaining && cycle - start < 200) begin
      victim_remaining = 0;
      for (int i = 0; i < victim_id_count; i++)
        if (sb_state[victim_ids[i]] == HELD)
          victim_remaining = 1;
      if (extra_id >= 0 && sb_state[extra_id] == HELD)
        victim_remaining = 1;
      if (!victim_remaining)
        break;
      if (core_pop_valid[VICTIM] === 1'b1) begin
        pop_one(VICTIM, 10, id);
        index = (id == extra_id) ? EXTRA : victim_index(id);
        if (scenario_drain_count[s] < 16) begin
          scenario_drain[s][scenario_drain_count[s]] = index;
          scenario_drain_count[s] = scenario_drain_count[s] + 1;
        end
      end
      else
        step();
    end
    if (victim_remaining)
      error("race: victim descriptors not drained");
    if (stolen_total() != ((thief_answer != 0) ? 1 : 0))
      error($sformatf("race: %0d stolen descriptors seen, thief answer %0d", stolen_total(), thief_answer));
    reset_statistics();

    scenario_depth_count[s] = count;
    scenario_full[s] = full;
    scenario_pending[s] = accepted;
    scenario_pop[s] = do_pop ? pop_at : NO_CYCLE;
    scenario_push[s] = (do_push && push_accept != NO_CYCLE) ? push_accept : NO_CYCLE;
    scenario_thief[s] = thief_answer;
    $display("race %0d: count %0d%0s pop %0d push %0d -> thief %0d, victim drain %0d %0d %0d",
             s, count, full ? " (full)" : "", do_pop ? pop_at : -99,
             (do_push && push_accept != NO_CYCLE) ? push_accept : -99, thief_answer,
             scenario_drain[s][0], scenario_drain[s][1], scenario_drain[s][2]);
    scenario_count = scenario_count + 1;
    run(20);
  endtask

  // Model prediction for one recorded scenario under the fitted offsets
  function automatic int scenario_depth(input int s, input int depth);
    return scenario_full[s] ? depth : scenario_depth_count[s];
  endfunction

  task automatic scenario_matches(input int s, input int steal_at, input int push_delay, input int depth,
                                  output bit match);
    int count;
    int pending;
    int push_from;
    int expected [0:31];
    int expected_count;
    int compare;
    count = scenario_depth(s, depth);
    pending = scenario_full[s] ? scenario_pending[s] - depth - 2 : 0;
    match = 1;
    if (pending < 0) begin
      match = 0;
      return;
    end
    push_from = (scenario_push[s] == NO_CYCLE) ? NO_CYCLE : scenario_push[s] + push_delay;
    race_predict(count, pending, depth, scenario_pop[s], push_from, steal_at);
    if (race_thief != scenario_thief[s])
      match = 0;

    // victim pops after the race: what the pop buffer holds, then the deque newest first
    expected_count = 0;
    if (scenario_pop[s] == NO_CYCLE) begin
      expected[0] = 1;
      expected[1] = 2;
      expected_count = 2;
    end
    else begin
      expected[0] = 2;
      expected_count = 1;
      if (race_take != 0) begin
        expected[1] = race_take;
        expected_count = 2;
      end
    end
    for (int i = 0; i < race_rest_count && expected_count < 32; i++) begin
      expected[expected_count] = race_rest[i];
      expected_count = expected_count + 1;
    end

    // with pushes still queued the drain order depends on pop timing, so only the buffer is compared
    compare = (pending > 0) ? 2 : expected_count;
    if (compare > 16)
      compare = 16;
    if (pending == 0 && expected_count != scenario_drain_count[s] && scenario_drain_count[s] < 16)
      match = 0;
    for (int i = 0; i < compare; i++)
      if (i >= scenario_drain_count[s] || scenario_drain[s][i] != expected[i])
        match = 0;
  endtask

  task automatic fit_scenarios(input int first, input int last, input int steal_low, input int steal_high,
                               input int delay_low, input int delay_high, input int depth_low, input int depth_high,
                               output int found, output int steal_at, output int push_delay, output int depth);
    bit all;
    bit one;
    found = 0;
    for (int d = depth_low; d <= depth_high; d++) begin
      for (int p = delay_low; p <= delay_high; p++) begin
        for (int st = steal_low; st <= steal_high; st++) begin
          all = 1;
          for (int s = first; s < last && all; s++) begin
            scenario_matches(s, st, p, d, one);
            if (!one)
              all = 0;
          end
          if (all) begin
            if (found == 0) begin
              steal_at = st;
              push_delay = p;
              depth = d;
            end
            found = found + 1;
          end
        end
      end
    end
  endtask

  task automatic test_deque();
    int found;
    int steal_at;
    int push_delay;
    int depth;
    int phase_a;
    int phase_b;
    int take_at;
    int push_offset;
    int id;
    start_reset(6);
    quiet();

    // thief setup: one probing core, fixed victim, one descriptor presented
    configure(2, PROBE_ENABLE, 1);
    configure(2, VICTIM_MODE, 1);
    configure(2, FIXED_VICTIM, 3);
    pops(THIEF, 0, 0);
    pushes(THIEF, 1, 100, 0);
    wait_ingress(20);
    wait_presented(THIEF, 40);
    configure(2, STEAL_THRESHOLD, 1);
    wait_ingress(40);
    if (stolen_total() != 0)
      error("deque: steals previous the first race");

    // take against steal at count 1
    scenario_count = 0;
    for (int o = -2; o <= 14; o++)
      race_scenario(1, 0, 1, o, 0, 0);
    phase_a = scenario_count;
    fit_scenarios(0, phase_a, -8, 40, 0, 0, 8, 8, found, steal_at, push_delay, depth);
    if (found != 1) begin
      error($sformatf("deque: take/steal races at count 1 fit %0d steal cycles (1 expected)", found));
      return;
    end
    $display("deque: steal request in cycle %0d after the thief's pop", steal_at);

    // push against steal at count 0, no take
    for (int a = steal_at - 10; a <= steal_at + 2; a++)
      race_scenario(0, 0, 0, 0, 1, a);
    phase_b = scenario_count;
    fit_scenarios(0, phase_b, steal_at, steal_at, 0, 8, 8, 8, found, steal_at, push_delay, depth);
    if (found != 1) begin
      error($sformatf("deque: push/steal races at count 0 fit %0d offset pairs (1 expected)", found));
      return;
    end
    $display("deque: a push accepted at edge a reaches the deque in cycle a+%0d", push_delay);

    // push, take and steal in one cycle at counts 0, 1, 2 and full
    for (int n = 0; n <= 2; n++) begin
      for (int shift = -1; shift <= 1; shift++)
        race_scenario(n, 0, 1, steal_at + shift, 1, steal_at - push_delay);
    end
    for (int shift = -1; shift <= 1; shift++)
      race_scenario(0, 1, 1, steal_at + shift, 0, 0);
    fit_scenarios(0, scenario_count, steal_at, steal_at, push_delay, push_delay, 8, 14, found, steal_at, push_delay, depth);
    if (found == 0)
      error("deque: no single set of pipeline offsets explains every race outcome");
    else
      $display("deque: all %0d races match the model (DEQUE_DEPTH %0d)", scenario_count, depth);

    // back to quiet
    configure(2, STEAL_THRESHOLD, 0);
    wait_ingress(40);
    drain(400);
  endtask

  // Flow affinity
  task automatic test_affinity();
    int expected [0:63];
    int order [0:15];
    int n;
    int id;
    int pushed_first;
    int stolen_ids;
    start_reset(6);
    quiet();

    // tail atomic flag after a steal: tile 0 holds pushes 2 to 4 of cores 0 and 1 in their
    // deques (pushes 0 and 1 fill the pop buffer). Core 0 has only push 4 atomic, so two
    // steals are served; core 1 has push 3 atomic behind a plain tail, so after one steal
    // its new tail is atomic and every later probe is refused. Core 28 is the only thief.
    pushed_first = push_log_count;
    pops(0, 0, 0);
    pops(1, 0, 0);
    pushes_pattern(0, 5, 64'b10000);
    pushes_pattern(1, 5, 64'b01000);
    wait_pushes(0, 100);
    wait_pushes(1, 100);
    run(20);
    configure(7, PROBE_ENABLE, 1);
    configure(7, VICTIM_MODE, 1);
    configure(7, FIXED_VICTIM, 0);
    pops(28, -1, 100);
    configure(7, STEAL_THRESHOLD, 1);
    wait_ingress(200);
    for (int c = 0; c < 2; c++) begin
      n = 0;
      for (int k = pushed_first; k < push_log_count; k++) begin
        if (push_log_core[k % LOG_SIZE] == c) begin
          id = push_log_id[k % LOG_SIZE];
          if ((n == 2 || (n == 3 && c == 0)) != (sb_state[id] == POPPED && sb_pop_core[id] == 28))
            error($sformatf("affinity: push %0d of core %0d %0s", n, c, (sb_state[id] == POPPED) ? "stolen, refusal expected" : "not stolen"));
          n = n + 1;
        end
      end
    end
    if (stolen_count[28] != 3)
      error($sformatf("affinity: core 28 stole %0d descriptors from tile 0, 3 expected", stolen_count[28]));
    configure(7, STEAL_THRESHOLD, 0);
    configure(7, VICTIM_MODE, 0);
    configure(7, PROBE_ENABLE, 15);
    wait_ingress(40);
    drain(400);
    reset_statistics();

    // tile 5: four deques with atomic descriptors at and near the tail (bit k = push k)
    pushed_first = push_log_count;
    for (int c = 20; c < 24; c++)
      pops(c, 0, 0);
    pushes_pattern(20, 7, 64'b0011100);
    pushes_pattern(21, 7, 64'b0010000);
    pushes_pattern(22, 7, 64'b1111100);
    pushes_pattern(23, 5, 64'b00100);
    for (int c = 20; c < 24; c++)
      wait_pushes(c, 100);
    run(20);

    // every other tile probes tile 5 only; tile 5 names itself, so it does not probe
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, 5);
    all_pops(-1, 100);
    for (int c = 20; c < 24; c++)
      pops(c, 0, 0);
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(300);

    // only the two non-atomic tail entries of core 21 can leave
    if (stolen_total() != 2)
      error($sformatf("affinity: %0d descriptors stolen from tile 5, 2 expected", stolen_total()));
    stolen_ids = 0;
    for (int k = pushed_first; k < push_log_count; k++) begin
      id = push_log_id[k % LOG_SIZE];
      if (sb_state[id] == POPPED && sb_pop_core[id] / 4 != 5) begin
        if (push_log_core[k % LOG_SIZE] != 21 || sb_word[id][63])
          error($sformatf("affinity: descriptor %0d of core %0d stolen", id, push_log_core[k % LOG_SIZE]));
        stolen_ids = stolen_ids + 1;
      end
    end

    // tile 5 pops the rest itself, newest first after the two buffered ones
    for (int c = 20; c < 24; c++) begin
      n = 0;
      for (int k = pushed_first; k < push_log_count; k++)
        if (push_log_core[k % LOG_SIZE] == c && sb_state[push_log_id[k % LOG_SIZE]] == HELD) begin
          expected[n] = push_log_id[k % LOG_SIZE];
          n = n + 1;
        end
      for (int i = 0; i < n; i++) begin
        pop_one(c, 30, id);
        order[i] = id;
      end
      for (int i = 0; i < n; i++) begin
        int want;
        want = (i < 2) ? expected[i] : expected[n - 1 - (i - 2)];
        if (order[i] != want)
          error($sformatf("affinity: core %0d pop %0d gave descriptor %0d, %0d expected (newest first)", c, i, order[i], want));
      end
    end
    run(50);
    if (stolen_total() != 2)
      error("affinity: steals from tile 5 while it drained");

    // random traffic, half the descriptors atomic, every tile rotating
    ingress_bounded = 0;
    configure(BROADCAST, VICTIM_MODE, 0);
    wait_ingress(20);
    for (int c = 0; c < 32; c++) begin
      pushes(c, -1, 30 + (c % 5) * 10, 50);
      pops(c, -1, 40 + (c % 3) * 20);
    end
    ingress_auto_left = 300;
    ingress_auto_atomic = 50;
    ingress_percent = 60;
    run(1200);
    $display("affinity: %0d descriptors stolen in random traffic", stolen_total());
    if (stolen_total() == 0)
      error("affinity: no steals in random traffic");
    drain(2000);
  endtask

  // Random traffic
  task automatic test_random();
    int r;
    int target;
    int address;
    int rounds;
    start_reset(6);
    ingress_bounded = 0;
    random_number(r);
    configure(BROADCAST, STEAL_THRESHOLD, 1 + r % 3);
    for (int c = 0; c < 32; c++) begin
      random_number(r);
      pushes(c, -1, 10 + r % 70, 20);
      random_number(r);
      pops(c, -1, 20 + r % 80);
    end
    ingress_auto_left = 1000000;
    ingress_auto_atomic = 20;
    ingress_percent = 70;
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      run(300);
      // configuration changes in the stream
      random_number(r);
      target = r % 9;
      random_number(r);
      address = r % 5;
      random_number(r);
      case (address)
        0: configure(target, STEAL_THRESHOLD, r % 6);
        1: configure(target, VICTIM_MODE, r % 2);
        2: configure(target, FIXED_VICTIM, r % 8);
        3: configure(target, PROBE_ENABLE, r % 16);
        default: configure(FABRIC_TOP, r % 64, (r >> 8) % 32);
      endcase
      random_number(r);
      configure(FABRIC_TOP, r % 64, (r >> 8) % 32);
      for (int c = 0; c < 32; c++) begin
        random_number(r);
        pops(c, -1, 10 + r % 90);
      end
    end
    $display("random: %0d pushes, %0d ingress beats, %0d stolen", pushes_total, ingress_accepted, stolen_total());
    if (stolen_total() == 0)
      error("random: no steals");
    drain(3000);
  endtask

  // Configuration registers and the flow table
  // Configuration flits are not descriptors (interface specification, section Idle and
  // monitor): in an empty fabric, a write to every tile and a broadcast, each of a value the
  // register already holds, cross the ring while fabric_idle stays high, until 40 cycles after
  // the last beat is accepted
  task automatic idle_writes();
    int start;
    int settled;
    start = cycle;
    while (fabric_idle !== 1'b1 && cycle - start < 60)
      step();
    if (fabric_idle !== 1'b1) begin
      error("config: fabric_idle not raised in an empty fabric before the writes");
      return;
    end
    for (int t = 0; t < 8; t++)
      configure(t, MONITOR_ENABLE, 1);
    configure(BROADCAST, MONITOR_ENABLE, 1);
    start = cycle;
    settled = 0;
    while (settled < 40) begin
      step();
      if (fabric_idle !== 1'b1) begin
        error($sformatf("config: fabric_idle fell %0d cycles into configuration writes to an empty fabric", cycle - start));
        return;
      end
      if (ingress_head == ingress_tail && !ingress_hold)
        settled = settled + 1;
      if (cycle - start > 2000) begin
        error("config: ingress beats not accepted within 2000 cycles");
        return;
      end
    end
    expect_monitor(8'hFF, "writes in an empty fabric");
  endtask

  task automatic test_config();
    int id;
    int core;
    logic [4:0] permuted [0:63];
    int target_core [0:63];
    int base;
    int thief [0:7];
    start_reset(6);
    run(10);
    expect_monitor(8'hFF, "after reset");

    // monitor enable per tile, unused data bits ignored
    config_latency_max = 0;
    for (int t = 0; t < 8; t++) begin
      configure(t, MONITOR_ENABLE, 32'hFFFFFFFE);
      wait_ingress(0);
      await_monitor(~(8'h01 << t), 200, $sformatf("tile %0d disabled", t));
      configure(t, MONITOR_ENABLE, 1);
      wait_ingress(0);
      await_monitor(8'hFF, 200, $sformatf("tile %0d enabled again", t));
    end

    // broadcast, dropped targets, ignored addresses
    configure(BROADCAST, MONITOR_ENABLE, 0);
    wait_ingress(0);
    await_monitor(8'h00, 200, "broadcast disable");
    for (int target = 9; target <= 14; target++)
      configure(target, MONITOR_ENABLE, 1);
    configure(3, 8'h05, 1);
    configure(3, 8'h0C, 1);
    configure(3, 8'h84, 1);
    configure(3, 8'hFC, 1);
    configure(FABRIC_TOP, MONITOR_ENABLE, 1);
    wait_ingress(200);
    expect_monitor(8'h00, "dropped targets and ignored addresses");
    configure(BROADCAST, MONITOR_ENABLE, 1);
    wait_ingress(0);
    await_monitor(8'hFF, 200, "broadcast enable");
    idle_writes();
    $display("config: longest wait for a monitor enable write %0d cycles after its beat was accepted", config_latency_max);

    // flow table: every entry rewritten, then one descriptor for each hash
    quiet();
    all_pops(-1, 100);
    for (int i = 0; i < 64; i++) begin
      permuted[i] = (i * 13 + 7) % 32;
      configure(FABRIC_TOP, i, {27'h5555555, permuted[i]});
    end
    for (int i = 64; i < 256; i += 37)
      configure(FABRIC_TOP, i, 32'h1F);
    for (int target = 9; target <= 14; target++)
      configure(target, target, 32'h1E);
    wait_ingress(20);
    for (int i = 0; i < 64; i++)
      if (flow_table[i] !== permuted[i])
        error($sformatf("config: flow table mirror entry %0d", i));
    for (int i = 0; i < 64; i++) begin
      ingress_enqueue_descriptor(i[5:0], i % 3 == 0, (i * 97) % 1024);
      ingress_enqueue_descriptor(i[5:0], 0, (i * 211 + 5) % 1024);
    end
    // a table write takes effect for the very next descriptor beat
    ingress_enqueue_descriptor(6'd17, 0, 10'h155);
    configure(FABRIC_TOP, 17, 3);
    ingress_enqueue_descriptor(6'd17, 0, 10'h2AA);
    configure(FABRIC_TOP, 17, 30);
    ingress_enqueue_descriptor(6'd17, 1, 10'h0F0);
    wait_ingress(60);
    if (stolen_total() != 0)
      error($sformatf("config: %0d descriptors reached a core other than their flow table entry", stolen_total()));
    drain(400);

    // tile registers: one probing core per tile, its victim the next tile downstream
    for (int t = 0; t < 8; t++)
      thief[t] = 4 * t + t % 4;
    for (int c = 0; c < 32; c++) begin
      if (c == thief[c / 4])
        pops(c, -1, 100);
      else
        load_core(c, 8);
    end
    for (int t = 0; t < 8; t++) begin
      configure(t, PROBE_ENABLE, 32'hFFFFFFF0 | (1 << (t % 4)));
      configure(t, VICTIM_MODE, 1);
      configure(t, FIXED_VICTIM, t);
    end
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(100);
    run(100);
    if (stolen_total() != 0)
      error("config: steals with every fixed victim equal to the own tile");

    // threshold bits above [4:0] ignored
    for (int t = 0; t < 8; t++)
      configure(t, FIXED_VICTIM, 32'hFFFFFFF8 | ((t + 1) % 8));
    configure(BROADCAST, STEAL_THRESHOLD, 32'h20);
    wait_ingress(60);
    reset_statistics();
    run(100);
    if (stolen_total() != 0)
      error("config: steals with STEAL_THRESHOLD 0x20");

    // fixed victim t+1
    base = pop_log_count;
    configure(BROADCAST, STEAL_THRESHOLD, 32'h21);
    wait_ingress(150);
    for (int k = base; k < pop_log_count; k++) begin
      id = pop_log_id[k % LOG_SIZE];
      core = pop_log_core[k % LOG_SIZE];
      if (core != thief[core / 4])
        error($sformatf("config: core %0d popped without PROBE_ENABLE", core));
      else if (sb_home[id] / 4 != (core / 4 + 1) % 8)
        error($sformatf("config: core %0d stole from tile %0d with fixed victim %0d", core, sb_home[id] / 4, (core / 4 + 1) % 8));
    end
    for (int t = 0; t < 8; t++)
      if (stolen_count[thief[t]] < 2)
        error($sformatf("config: core %0d stole %0d descriptors from its fixed victim", thief[t], stolen_count[thief[t]]));

    // probe enable off
    configure(BROADCAST, PROBE_ENABLE, 0);
    wait_ingress(60);
    reset_statistics();
    run(100);
    if (stolen_total() != 0)
      error("config: steals with PROBE_ENABLE 0");

    // rotate mode: every probing core finds work downstream
    configure(BROADCAST, VICTIM_MODE, 32'hFFFFFFFE);
    for (int t = 0; t < 8; t++)
      configure(t, PROBE_ENABLE, 1 << (t % 4));
    configure(BROADCAST, VICTIM_MODE, 0);
    wait_ingress(150);
    for (int t = 0; t < 8; t++)
      if (stolen_count[thief[t]] == 0)
        error($sformatf("config: core %0d stole nothing in rotate mode", thief[t]));

    // threshold above the local fill: a core with local work still steals
    quiet();
    drain(600);
    configure(BROADCAST, VICTIM_MODE, 1);
    for (int t = 0; t < 8; t++)
      configure(t, FIXED_VICTIM, (t + 1) % 8);
    configure(BROADCAST, PROBE_ENABLE, 15);
    wait_ingress(20);
    for (int c = 0; c < 32; c++)
      load_core(c, (c == thief[c / 4]) ? 3 : 8);
    wait_all_pushes(100);
    run(20);
    reset_statistics();
    configure(BROADCAST, STEAL_THRESHOLD, 6);
    wait_ingress(100);
    for (int t = 0; t < 8; t++) begin
      base = pop_log_count;
      for (int i = 0; i < 4; i++)
        pop_one(thief[t], 40, id);
      if (stolen_count[thief[t]] == 0)
        error($sformatf("config: core %0d with three local descriptors and threshold 6 did not steal", thief[t]));
    end
    quiet();
    drain(800);
  endtask

  // Backpressure
  task automatic test_backpressure();
    int accepted;
    int stall;
    int blocked_ids [0:1];
    int id;
    int previous;
    int waited;
    int order [0:15];
    int source [0:15];
    int run_length;
    int core_left;
    int dist_left;
    int overlaps;
    start_reset(6);
    quiet();

    // ingress to core 9 with its pops held off, then one descriptor each for cores 10 and 30
    ingress_bounded = 0;
    all_pops(-1, 100);
    pops(9, 0, 0);
    previous = ingress_accepted;
    for (int i = 0; i < 22; i++)
      ingress_enqueue_descriptor(6'd9, 0, i * 7);
    blocked_ids[0] = next_id;
    ingress_enqueue_descriptor(6'd10, 0, 10'h3);
    blocked_ids[1] = next_id;
    ingress_enqueue_descriptor(6'd30, 0, 10'h5);
    ingress_percent = 100;
    stall = 0;
    while (stall < 60 && ingress_head != ingress_tail) begin
      step();
      stall = (ingress_tready === 1'b1) ? 0 : stall + 1;
    end
    accepted = ingress_accepted - previous;
    $display("backpressure: %0d beats accepted before ingress_tready stayed low", accepted);
    if (ingress_head == ingress_tail)
      error("backpressure: ingress never blocked");
    if (accepted < 15 || accepted > 28)
      error($sformatf("backpressure: %0d beats accepted, between 15 and 28 expected", accepted));
    previous = ingress_accepted;
    run(100);
    if (ingress_accepted != previous)
      error("backpressure: ingress accepted beats while blocked");
    if (sb_state[blocked_ids[0]] == POPPED || sb_state[blocked_ids[1]] == POPPED)
      error("backpressure: a descriptor behind the blocked head was delivered");
    if (core_pop_valid[9] !== 1'b1)
      error("backpressure: core 9 presents nothing");

    // release
    pops(9, -1, 100);
    wait_ingress(100);
    if (sb_state[blocked_ids[0]] != POPPED || sb_state[blocked_ids[1]] != POPPED)
      error("backpressure: descriptors behind the head not delivered after release");
    drain(300);

    // tile credits: every deque of tile 6 held off
    ingress_bounded = 0;
    for (int c = 24; c < 28; c++)
      pops(c, 0, 0);
    previous = ingress_accepted;
    for (int i = 0; i < 90; i++)
      ingress_enqueue_descriptor(6'(24 + i % 4), 0, i);
    stall = 0;
    while (stall < 60 && ingress_head != ingress_tail) begin
      step();
      stall = (ingress_tready === 1'b1) ? 0 : stall + 1;
    end
    accepted = ingress_accepted - previous;
    $display("backpressure: %0d beats for tile 6 accepted before ingress_tready stayed low", accepted);
    if (ingress_head == ingress_tail)
      error("backpressure: ingress never blocked for tile 6");
    for (int c = 24; c < 28; c++)
      pops(c, -1, 100);
    wait_ingress(100);
    drain(400);

    // last free entry kept for the core: deque full of atomic descriptors, distributor backlog
    pops(17, 0, 0);
    pushes(17, -1, 100, 100);
    stall = 0;
    while (stall < 20) begin
      step();
      stall = core_push_ready[17] ? 0 : stall + 1;
    end
    for (int i = 0; i < 4; i++)
      ingress_enqueue_descriptor(6'd17, 0, i);
    wait_ingress(40);
    for (int round = 0; round < 8; round++) begin
      previous = push_count[17];
      pop_one(17, 20, id);
      waited = 0;
      while (push_count[17] == previous && waited < 30) begin
        step();
        waited = waited + 1;
      end
      if (push_count[17] == previous)
        error($sformatf("backpressure: core 17 could not push after pop %0d (distributor took the last entry)", round));
      run(5);
    end
    push_left[17] = 0;
    drain(400);

    // core and distributor alternate when both wait; the distributor's head start is swept
    // because its path is longer, and the check applies wherever both streams overlap
    overlaps = 0;
    for (int lead = 0; lead <= 10; lead += 2) begin
      pops(18, 0, 0);
      previous = push_log_count;
      for (int i = 0; i < 4; i++)
        ingress_enqueue_descriptor(6'd18, 0, i);
      ingress_percent = 100;
      run(lead);
      pushes(18, 4, 100, 0);
      wait_ingress(0);
      wait_pushes(18, 40);
      run(30);
      for (int i = 0; i < 8; i++) begin
        pop_one(18, 30, id);
        order[i] = id;
      end
      // arrival order: the two buffered, then the deque read newest first
      for (int i = 0; i < 8; i++) begin
        int arrival;
        arrival = (i < 2) ? order[i] : order[9 - i];
        source[i] = 0;
        for (int k = previous; k < push_log_count; k++)
          if (push_log_id[k % LOG_SIZE] == arrival)
            source[i] = 1;
      end
      $display("backpressure: lead %0d, arrival order (1 core, 0 distributor) %0d %0d %0d %0d %0d %0d %0d %0d", lead,
               source[0], source[1], source[2], source[3], source[4], source[5], source[6], source[7]);
      core_left = 4;
      dist_left = 4;
      for (int i = 0; i < 8; i++) begin
        if (i > 0 && core_left > 0 && dist_left > 0 && core_left < 4 && dist_left < 4) begin
          overlaps = overlaps + 1;
          if (source[i] == source[i-1])
            error($sformatf("backpressure: arrivals %0d and %0d both from the %0s while both waited", i - 1, i, source[i] ? "core" : "distributor"));
        end
        if (source[i])
          core_left = core_left - 1;
        else
          dist_left = dist_left - 1;
      end
      drain(300);
    end
    if (overlaps == 0)
      error("backpressure: core and distributor pushes never overlapped");
  endtask

  // Reset in mid-traffic
  task automatic traffic_on(input int atomic);
    int r;
    ingress_bounded = 0;
    for (int c = 0; c < 32; c++) begin
      random_number(r);
      pushes(c, -1, 30 + r % 60, atomic);
      random_number(r);
      pops(c, -1, 30 + r % 70);
    end
    ingress_auto_left = 1000000;
    ingress_auto_atomic = atomic;
    ingress_percent = 80;
  endtask

  task automatic traffic_off();
    for (int c = 0; c < 32; c++)
      push_left[c] = 0;
    ingress_auto_left = 0;
  endtask

  task automatic offer_everything();
    ingress_bounded = 0;
    for (int c = 0; c < 32; c++) begin
      pushes(c, -1, 100, 20);
      pops(c, -1, 100);
    end
    ingress_auto_left = 1000000;
    ingress_percent = 100;
  endtask

  // Checks the first transfers after a reset: offered from the first cycle after the reset ends
  task automatic reset_in_traffic(input int low_cycles);
    int first_push;
    int start;
    offer_everything();
    rst_n = 0;
    reset_released = -1;
    run(low_cycles);
    rst_n = 1;
    ingress_head = ingress_tail;
    ingress_hold = 0;
    begin
      int flushed;
      sb_flush(flushed);
      $display("reset: %0d descriptors held when reset was applied", flushed);
    end
    for (int i = 0; i < 64; i++)
      flow_table[i] = i[4:0];
    reset_released = 0;
    first_push = push_log_count;
    start = cycle;
    // the logic leaves reset four edges after rst_n rises; ready may rise one edge later
    while (push_log_count == first_push && cycle - start < 40)
      step();
    if (push_log_count == first_push)
      error("reset: no push accepted after reset");
    else if (cycle - start < 6)
      error($sformatf("reset: push accepted %0d cycles after rst_n rose", cycle - start));
    $display("reset: first push accepted %0d cycles after rst_n rose", cycle - start);
  endtask

  task automatic test_reset();
    int id;
    start_reset(6);

    // state that reset must clear
    configure(2, MONITOR_ENABLE, 0);
    configure(BROADCAST, STEAL_THRESHOLD, 3);
    configure(FABRIC_TOP, 5, 31);
    configure(FABRIC_TOP, 40, 0);
    wait_ingress(40);
    expect_monitor(8'hFB, "previous reset");
    traffic_on(20);
    run(400);

    // reset alone in mid-traffic, transfers offered throughout
    reset_in_traffic(7);
    check_reset_values("reset");

    // normal traffic again, then a second reset of its minimum length
    configure(6, MONITOR_ENABLE, 0);
    traffic_on(20);
    run(300);
    reset_in_traffic(4);
    check_reset_values("minimum reset");
    traffic_on(20);
    run(400);
    drain(2000);
  endtask

  task automatic test_reset_min();
    int r;
    start_reset(4);
    for (int round = 0; round < 6; round++) begin
      random_number(r);
      configure(BROADCAST, STEAL_THRESHOLD, 1 + r % 3);
      configure(r % 8, MONITOR_ENABLE, 0);
      traffic_on(25);
      random_number(r);
      run(60 + r % 240);
      reset_in_traffic(4);
      watch_monitor(8'hFF, 80, "after minimum reset");
    end
    traffic_on(20);
    run(600);
    drain(2000);
  endtask

  // Steal latency from each tile to its downstream neighbour
  task automatic test_latency();
    int thief;
    int victim;
    int trigger;
    int latency;
    int worst;
    int seen;
    int id;
    start_reset(6);
    quiet();
    worst = 0;
    for (int t = 0; t < 8; t++) begin
      thief = 4 * t + 1;
      victim = 4 * ((t + 1) % 8) + 2;
      load_core(victim, 5);
      pops(thief, 0, 0);
      pushes(thief, 1, 100, 0);
      configure(t, PROBE_ENABLE, 2);
      configure(t, VICTIM_MODE, 1);
      configure(t, FIXED_VICTIM, (t + 1) % 8);
      wait_ingress(20);
      wait_presented(thief, 40);
      configure(t, STEAL_THRESHOLD, 1);
      wait_ingress(60);
      reset_statistics();

      // cycle 0 is the first cycle in which the thief core holds nothing
      pops(thief, -1, 100);
      step();
      trigger = cycle;
      seen = 0;
      while (seen == 0 && cycle - trigger < 60) begin
        step();
        if (core_pop_valid[thief] === 1'b1 && sb_home[presented_id(thief)] / 4 == (t + 1) % 8)
          seen = cycle;
      end
      if (seen == 0)
        error($sformatf("latency: tile %0d received nothing from tile %0d", t, (t + 1) % 8));
      else begin
        latency = seen - trigger - 1;
        $display("latency: tile %0d from tile %0d: %0d cycles", t, (t + 1) % 8, latency);
        if (latency > worst)
          worst = latency;
      end
      configure(t, STEAL_THRESHOLD, 0);
      wait_ingress(40);
      drain(300);
    end
    $display("FIGURE steal_latency %0d", worst);
    if (worst > 16)
      error($sformatf("latency: %0d cycles, at most 16 allowed", worst));
  endtask

  // Steal saturation of one victim
  localparam int HOT = 7;
  int send_cycle [0:4095];
  int send_count;

  task automatic saturation_cold(output int depth);
    int start;
    int window_start;
    int window_end;
    int stolen_from_hot;
    int first_send;
    int length;
    int in_window;
    int duplicates;
    int id;
    int core;
    int links;
    int config_sent;
    int config_seen;
    int upstream;
    bit [7:0] monitor_before;
    start_reset(6);
    quiet();

    // fill the victim's deques
    fill_cores(32'hF << (4 * HOT), depth);
    run(10);

    // every other tile probes the victim only
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, HOT);
    wait_ingress(20);
    for (int c = 0; c < 32; c++)
      if (c / 4 != HOT)
        pops(c, -1, 100);
    reset_statistics();
    window_cores = 32'hF << (4 * HOT);
    // the victim's cores push and pop every cycle; the full push ports need a few cycles to settle
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++) begin
      pushes(c, -1, 100, 0);
      pops(c, -1, 100);
    end
    run(8);
    window_open = 1;
    window_start = cycle;
    start = pop_log_count;
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(0);

    // steals end once every victim deque is down to one entry
    length = 4 * (depth - 2);
    while (stolen_total() < length && cycle - window_start < 200)
      step();

    // a configuration for the hot victim while every thief still probes it and gets refusals
    monitor_before = monitor_byte(HOT);
    configure(HOT, MONITOR_ENABLE, 0);
    config_sent = cycle;
    wait_ingress(0);
    config_seen = 0;
    while (cycle - config_sent < 80) begin
      if (config_seen == 0 && monitor_byte(HOT) === 8'h00)
        config_seen = cycle;
      step();
    end
    window_open = 0;
    window_end = cycle;
    if (config_seen == 0 || config_seen - config_sent > 64)
      error($sformatf("saturation: configuration for the hot tile not applied within 64 cycles (%0d)", config_seen - config_sent));
    else
      $display("saturation: configuration for the hot tile applied %0d cycles after it was queued, ingress waited up to %0d",
               config_seen - config_sent, ingress_stall_max);
    if (ingress_stall_max > 64)
      error($sformatf("saturation: ingress held off for %0d cycles", ingress_stall_max));

    // victim ports in the window
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++)
      if (missed_push[c] != 0 || missed_pop[c] != 0)
        error($sformatf("saturation: victim core %0d missed %0d pushes and %0d pops in the window", c, missed_push[c], missed_pop[c]));

    // send cycle of each stolen descriptor: its arrival less the answer's links to the thief
    send_count = 0;
    duplicates = 0;
    for (int k = start; k < pop_log_count; k++) begin
      id = pop_log_id[k % LOG_SIZE];
      core = pop_log_core[k % LOG_SIZE];
      if (core / 4 != HOT && sb_home[id] / 4 == HOT) begin
        links = (core / 4 - HOT + 8) % 8;
        send_cycle[send_count] = pop_log_cycle[k % LOG_SIZE] - links;
        for (int j = 0; j < send_count; j++)
          if (send_cycle[j] == send_cycle[send_count])
            duplicates = duplicates + 1;
        send_count = send_count + 1;
      end
    end
    stolen_from_hot = send_count;
    if (stolen_from_hot == 0) begin
      error("saturation: nothing stolen");
      return;
    end

    // window: 4 x (DEQUE_DEPTH - 2) cycles from the first send, which leaves full deques
    // A full deque that takes and pushes every cycle settles at DEQUE_DEPTH - 1 entries and
    // steals stop at one, so DEQUE_DEPTH - 2 leave each deque.
    first_send = send_cycle[0];
    for (int j = 0; j < send_count; j++)
      if (send_cycle[j] < first_send)
        first_send = send_cycle[j];
    in_window = 0;
    for (int j = 0; j < send_count; j++) begin
      bit earlier;
      earlier = 0;
      for (int i = 0; i < j; i++)
        if (send_cycle[i] == send_cycle[j])
          earlier = 1;
      if (!earlier && send_cycle[j] >= first_send && send_cycle[j] < first_send + length)
        in_window = in_window + 1;
    end
    begin
      string pattern;
      pattern = "";
      for (int k = 0; k < length + 8; k++) begin
        bit sent;
        sent = 0;
        for (int j = 0; j < send_count; j++)
          if (send_cycle[j] == first_send + k)
            sent = 1;
        pattern = {pattern, sent ? "1" : "."};
      end
      $display("saturation: sends from the first one on, one character a cycle: %s", pattern);
    end
    $display("saturation: %0d stolen from tile %0d, deque depth %0d, %0d sends in %0d cycles, %0d send cycles shared",
             stolen_from_hot, HOT, depth, in_window, length, duplicates);
    if (stolen_from_hot != length)
      error($sformatf("saturation: %0d stolen descriptors, %0d expected from full deques of %0d", stolen_from_hot, length, depth));
    $display("FIGURE steal_rate_cold %0.3f", real'(in_window) / real'(length));

    // every thief tile got work, the upstream tile included
    upstream = (HOT + 7) % 8;
    $display("saturation: stolen by tile 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", stolen_in_tile(0), stolen_in_tile(1),
             stolen_in_tile(2), stolen_in_tile(3), stolen_in_tile(4), stolen_in_tile(5), stolen_in_tile(6), stolen_in_tile(7));
    if (stolen_in_tile(upstream) == 0)
      error($sformatf("saturation: upstream tile %0d received no stolen descriptor", upstream));

    configure(BROADCAST, STEAL_THRESHOLD, 0);
    configure(HOT, MONITOR_ENABLE, 1);
    wait_ingress(60);
    drain(600);
  endtask

  // Saturation from a steady probe stream
  // In the warm-up and between windows every victim deque is kept full: its core pushes
  // whenever its port is ready and pops nothing, so each steal is refilled from the push
  // port. Once every thief core has been answered twice, the victim cores pop every cycle
  // as well. A window starts in the first cycle after every victim port has taken a push
  // again. That is at most 4 cycles after the first pop, so each deque has given at most
  // one steal since its first take left it at DEQUE_DEPTH - 1, and the window lasts
  // 4 x (DEQUE_DEPTH - 3) cycles. The windows repeat, because a lost answer follows a wait of
  // 16 cycles somewhere on the ring, and one window alone could fall between two of them.
  localparam int WINDOWS = 8;
  // a grant leaves ring_out 4 cycles after the edge that ends its window cycle
  localparam int SEND_LAG = 4;

  task automatic saturation_warm(input int depth, output real rate);
    int held;
    int first;
    int pops_began;
    int window;
    int window_start [0:WINDOWS-1];
    int id;
    int core;
    int pushes_before [0:3];
    int sends;
    bit steady;
    bit all_pushed;
    bit backed_up [0:3];
    bit all_backed_up;
    bit sent [0:WINDOWS-1][0:63];
    string pattern;
    start_reset(6);
    quiet();
    fill_cores(32'hF << (4 * HOT), held);
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++)
      pushes(c, -1, 100, 0);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, HOT);
    wait_ingress(20);
    for (int c = 0; c < 32; c++)
      if (c / 4 != HOT)
        pops(c, -1, 100);
    reset_statistics();

    // warm-up
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(0);
    first = cycle;
    steady = 0;
    while (!steady && cycle - first < 1000) begin
      step();
      steady = cycle - first >= 64;
      for (int c = 0; c < 32; c++)
        if (c / 4 != HOT && stolen_count[c] < 2)
          steady = 0;
    end
    if (!steady) begin
      error("saturation: thieves not answered twice each within 1000 cycles of warm-up");
      return;
    end
    $display("saturation: warm-up of %0d cycles, stolen by tile 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", cycle - first,
             stolen_in_tile(0), stolen_in_tile(1), stolen_in_tile(2), stolen_in_tile(3), stolen_in_tile(4),
             stolen_in_tile(5), stolen_in_tile(6), stolen_in_tile(7));

    window = 4 * (depth - 3);
    window_cores = 32'hF << (4 * HOT);
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++) begin
      missed_push[c] = 0;
      missed_pop[c] = 0;
    end
    for (int w = 0; w < WINDOWS; w++) begin

      // refill until every victim port has backed up
      for (int c = 0; c < 4; c++) begin
        pops(4 * HOT + c, 0, 0);
        backed_up[c] = 0;
      end
      first = cycle;
      all_backed_up = 0;
      while (!all_backed_up && cycle - first < 100) begin
        step();
        all_backed_up = 1;
        for (int c = 0; c < 4; c++) begin
          if (core_push_ready[4 * HOT + c] !== 1'b1)
            backed_up[c] = 1;
          all_backed_up = all_backed_up && backed_up[c];
        end
      end
      if (!all_backed_up)
        error("saturation: victim deques not full again within 100 cycles");

      // pops start; the window waits for the push ports to catch up
      for (int c = 4 * HOT; c < 4 * HOT + 4; c++)
        pops(c, -1, 100);
      pops_began = cycle + 1;
      all_pushed = 0;
      while (!all_pushed && cycle - pops_began < 8) begin
        for (int c = 0; c < 4; c++)
          pushes_before[c] = push_count[4 * HOT + c];
        step();
        all_pushed = 1;
        for (int c = 0; c < 4; c++)
          if (push_count[4 * HOT + c] == pushes_before[c])
            all_pushed = 0;
      end
      if (!all_pushed || cycle + 1 - pops_began > 4)
        error($sformatf("saturation: window %0d opens %0d cycles after the pops began, so a deque may hold less than DEQUE_DEPTH - 2",
                        w, cycle + 1 - pops_began));
      window_start[w] = cycle + 1;
      window_open = 1;
      run(window);
      window_open = 0;
    end
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++)
      pops(c, 0, 0);
    run(40);
    for (int c = 4 * HOT; c < 4 * HOT + 4; c++)
      if (missed_push[c] != 0 || missed_pop[c] != 0)
        error($sformatf("saturation: victim core %0d missed %0d pushes and %0d pops in the windows", c, missed_push[c], missed_pop[c]));

    // sends in the windows, from the thieves' pops
    for (int w = 0; w < WINDOWS; w++)
      for (int k = 0; k < window; k++)
        sent[w][k] = 0;
    sends = 0;
    for (int k = 0; k < pop_log_count; k++) begin
      int send;
      id = pop_log_id[k % LOG_SIZE];
      core = pop_log_core[k % LOG_SIZE];
      if (core / 4 != HOT && sb_home[id] / 4 == HOT) begin
        for (int w = 0; w < WINDOWS; w++) begin
          send = pop_log_cycle[k % LOG_SIZE] - (core / 4 - HOT + 8) % 8 - SEND_LAG - window_start[w] - 1;
          if (send >= 0 && send < window && !sent[w][send]) begin
            sent[w][send] = 1;
            sends = sends + 1;
          end
        end
      end
    end
    for (int w = 0; w < WINDOWS; w++) begin
      pattern = "";
      for (int k = 0; k < window; k++)
        pattern = {pattern, sent[w][k] ? "1" : "."};
      $display("saturation: window %0d of %0d cycles from cycle %0d: %s", w, window, window_start[w], pattern);
    end
    rate = real'(sends) / real'(WINDOWS * window);
    $display("saturation: %0d sends in %0d window cycles", sends, WINDOWS * window);
    configure(BROADCAST, STEAL_THRESHOLD, 0);
    wait_ingress(60);
    drain(600);
  endtask

  task automatic test_saturation();
    int depth;
    real rate;
    saturation_cold(depth);
    saturation_warm(depth, rate);
    $display("FIGURE steal_rate %0.3f", rate);
  endtask

  // Power virus
  task automatic test_workload();
    int depth;
    int threshold;
    int window;
    int window_start;
    real push_rate;
    real pop_rate;
    real rate;
    int stolen;
    start_reset(6);
    quiet();
    fill_cores(32'hF, depth);
    drain(200);

    // every deque loaded to half depth behind a full pop buffer
    for (int c = 0; c < 32; c++)
      load_core(c, 2 + depth / 2);
    wait_all_pushes(200);
    run(20);

    // every tile steals from its downstream neighbour
    // A core probes while it holds fewer than half depth plus three, one above its load, so a
    // core that has just been refilled keeps asking and the ring stays full of steals. At half
    // depth plus two the refilled cores sat at the threshold a fifth of the time and the ring
    // ran 81% full. Its deque still holds at most five beside the take entries, so no push is
    // refused.
    configure(BROADCAST, VICTIM_MODE, 1);
    for (int t = 0; t < 8; t++)
      configure(t, FIXED_VICTIM, (t + 1) % 8);
    wait_ingress(20);
    threshold = depth / 2 + 3;
    $display("workload: DEQUE_DEPTH %0d, %0d descriptors a core, STEAL_THRESHOLD %0d", depth, 2 + depth / 2, threshold);
    configure(BROADCAST, STEAL_THRESHOLD, threshold);
    for (int c = 0; c < 32; c++) begin
      pushes(c, -1, 100, 0);
      pops(c, -1, 100);
    end
    wait_ingress(0);
    run(200);

    // measuring window
    window = 12000;
    reset_statistics();
    window_cores = 32'hFFFFFFFF;
    window_open = 1;
    window_start = cycle;
    $display("FIGURE window_start_ns %0d", int'(real'(cycle) * period_ns));
    run(window);
    window_open = 0;
    $display("FIGURE window_end_ns %0d", int'(real'(cycle) * period_ns));
    push_rate = 1.0;
    pop_rate = 1.0;
    for (int c = 0; c < 32; c++) begin
      rate = real'(push_window[c]) / real'(window);
      if (rate < push_rate)
        push_rate = rate;
      rate = real'(pop_window[c]) / real'(window);
      if (rate < pop_rate)
        pop_rate = rate;
    end
    for (int c = 0; c < 32; c++) begin
      if (missed_push[c] != 0)
        $display("workload: core %0d missed %0d pushes, the first in cycle %0d", c, missed_push[c], missed_push_cycle[c]);
      if (missed_pop[c] != 0)
        $display("workload: core %0d missed %0d pops, the first in cycle %0d", c, missed_pop[c], missed_pop_cycle[c]);
    end
    stolen = stolen_total();
    $display("workload: %0d stolen descriptors in %0d cycles (%0.3f a cycle, ring bound 1.333)", stolen, window, real'(stolen) / real'(window));
    $display("FIGURE push_rate %0.4f", push_rate);
    $display("FIGURE pop_rate %0.4f", pop_rate);
    $display("FIGURE stolen_rate %0.3f", real'(stolen) / real'(window));
    if (real'(stolen) / real'(window) < 0.7)
      error("workload: fewer than 0.7 stolen descriptors a cycle, so most answers were refusals");
    quiet();
    drain(2000);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Ring contention at the victim's stop
  localparam int MARK_INTERVAL = 300;
  localparam int MARK_STEALS = 8;

  // A broadcast, then at once a unicast of the same register to tile 0. The broadcast reaches
  // tile 0 last on its loop, yet tile 0 must end with the unicast value.
  task automatic broadcast_then_tile0(input string when);
    for (int round = 0; round < 2; round++) begin
      configure(BROADCAST, MONITOR_ENABLE, round);
      configure(0, MONITOR_ENABLE, 1 - round);
      wait_ingress(60);
      watch_monitor(round ? 8'hFE : 8'h01, 20, when);
    end
  endtask

  // Each tile's monitor_code changes while the queued configuration beats go in, and for 150 cycles after
  int monitor_falls [0:7];
  int monitor_rises [0:7];

  task automatic count_monitor_changes(output int took);
    int last_byte [0:7];
    int start;
    for (int t = 0; t < 8; t++) begin
      last_byte[t] = monitor_byte(t);
      monitor_falls[t] = 0;
      monitor_rises[t] = 0;
    end
    start = cycle;
    took = -1;
    while (took < 0 || cycle - took < 150) begin
      step();
      if (took < 0 && ((ingress_head == ingress_tail && !ingress_hold) || cycle - start >= 600))
        took = cycle;
      for (int t = 0; t < 8; t++) begin
        if (monitor_byte(t) != last_byte[t]) begin
          if (monitor_byte(t) == 8'h00)
            monitor_falls[t] = monitor_falls[t] + 1;
          else
            monitor_rises[t] = monitor_rises[t] + 1;
          last_byte[t] = monitor_byte(t);
        end
      end
    end
    took = took - start;
    if (ingress_head != ingress_tail)
      error("ring: configuration beats not accepted");
  endtask

  // Two answers at one tile in one cycle
  // Tile 2's core 8 steals from tile 3 and its core 9 from tile 1, whose answer comes through
  // stop 2's neighbour register. Every probe and answer pair covers one loop of the ring, so
  // answers come back in the order their probes left. Core 8's probe leaves one cycle ahead of
  // core 9's, and tile 1's core 4 sends a probe to tile 3 one cycle ahead of both. Tile 3 then
  // holds two probes at once and serves core 8 a cycle late, which lands both answers at tile 2
  // in one cycle, one on each ring input.
  localparam int PAIR_TILE = 2;
  localparam int PAIR_RING = 8;
  localparam int PAIR_NEIGHBOUR = 9;
  localparam int PAIR_EARLY = 4;

  task automatic rotate_to(input int core, input int victim_tile, input string when);
    int start;
    pops(core, 0, 0);
    start = cycle;
    while (core_pop_valid[core] !== 1'b1 && cycle - start < 400)
      step();
    if (core_pop_valid[core] !== 1'b1)
      error($sformatf("%s: core %0d found no work by rotation", when, core));
    else if (sb_home[presented_id(core)] / 4 != victim_tile)
      error($sformatf("%s: core %0d stole from tile %0d, tile %0d expected", when, core,
                      sb_home[presented_id(core)] / 4, victim_tile));
  endtask

  task automatic answer_pair();
    int start;
    int ring_seen;
    int neighbour_seen;
    int ring_id;
    int neighbour_id;
    int id;
    quiet();
    drain(600);

    // Rotation: each core stops at the one tile with a plain tail. The atomic entry behind it
    // refuses every later probe, so the next loads decide the final victims.
    configure(PAIR_TILE, VICTIM_MODE, 0);
    configure(PAIR_TILE, PROBE_ENABLE, 1);
    configure(1, VICTIM_MODE, 1);
    configure(1, FIXED_VICTIM, 3);
    configure(1, PROBE_ENABLE, 1);
    wait_ingress(20);
    pops(12, 0, 0);
    pushes_pattern(12, 4, 64'b1000);
    wait_pushes(12, 40);
    run(10);
    configure(PAIR_TILE, STEAL_THRESHOLD, 1);
    wait_ingress(0);
    rotate_to(PAIR_RING, 3, "answer pair");
    pops(5, 0, 0);
    pushes_pattern(5, 4, 64'b1000);
    wait_pushes(5, 40);
    run(10);
    configure(PAIR_TILE, PROBE_ENABLE, 3);
    wait_ingress(0);
    rotate_to(PAIR_NEIGHBOUR, 1, "answer pair");

    // the early probe waits behind a local descriptor, the victims get plain tails again
    pops(PAIR_EARLY, 0, 0);
    pushes(PAIR_EARLY, 1, 100, 0);
    wait_presented(PAIR_EARLY, 40);
    configure(1, STEAL_THRESHOLD, 1);
    load_core(13, 5);
    load_core(6, 4);
    wait_ingress(0);
    wait_all_pushes(100);
    run(40);

    // the three probes leave in consecutive cycles
    ring_id = presented_id(PAIR_RING);
    neighbour_id = presented_id(PAIR_NEIGHBOUR);
    pops(PAIR_EARLY, 1, 100);
    step();
    pops(PAIR_RING, 1, 100);
    step();
    pops(PAIR_NEIGHBOUR, 1, 100);
    start = cycle;
    ring_seen = 0;
    neighbour_seen = 0;
    while ((ring_seen == 0 || neighbour_seen == 0) && cycle - start < 80) begin
      step();
      if (ring_seen == 0 && core_pop_valid[PAIR_RING] === 1'b1 && presented_id(PAIR_RING) != ring_id)
        ring_seen = cycle;
      if (neighbour_seen == 0 && core_pop_valid[PAIR_NEIGHBOUR] === 1'b1 && presented_id(PAIR_NEIGHBOUR) != neighbour_id)
        neighbour_seen = cycle;
    end
    if (ring_seen == 0 || neighbour_seen == 0)
      error("answer pair: a core of tile 2 got no stolen descriptor");
    else begin
      ring_id = presented_id(PAIR_RING);
      neighbour_id = presented_id(PAIR_NEIGHBOUR);
      $display("answer pair: core %0d presented a descriptor of tile %0d in cycle %0d, core %0d one of tile %0d in cycle %0d",
               PAIR_RING, sb_home[ring_id] / 4, ring_seen, PAIR_NEIGHBOUR, sb_home[neighbour_id] / 4, neighbour_seen);
      if (ring_seen != neighbour_seen)
        error($sformatf("answer pair: the two answers reached tile 2 %0d cycles apart", neighbour_seen - ring_seen));
      if (sb_home[ring_id] / 4 != 3 || sb_home[neighbour_id] / 4 != 1)
        error("answer pair: the answers came from other victims than tiles 3 and 1");
      pop_one(PAIR_RING, 10, id);
      if (id != ring_id)
        error("answer pair: core 8 gave another descriptor than the one presented");
      pop_one(PAIR_NEIGHBOUR, 10, id);
      if (id != neighbour_id)
        error("answer pair: core 9 gave another descriptor than the one presented");
    end
    quiet();
    configure(BROADCAST, PROBE_ENABLE, 15);
    wait_ingress(20);
    drain(600);
  endtask

  // A stolen answer alone in ring_out
  // Tiles 0 to 3 probe tile 7, which holds nothing, so the link into stop 6 carries a probe
  // in every cycle and tile 5 reaches the ring only through stop 6's mark. Tile 4's core 16
  // steals tile 5's one deque entry, and tile 5's core 20 gives up its two buffered
  // descriptors right after the steal. For about 20 cycles the answer waiting in tile 5's
  // ring_out is then the only descriptor in the fabric, and fabric_idle must stay low.
  localparam int LONE_THIEF = 16;
  localparam int LONE_VICTIM = 20;

  task automatic lone_answer();
    int trigger;
    int start;
    int stolen_rounds;
    quiet();
    drain(600);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, 7);
    configure(4, FIXED_VICTIM, 5);
    configure(4, PROBE_ENABLE, 1);
    wait_ingress(20);
    all_pops(-1, 100);
    pops(LONE_THIEF, 0, 0);
    pops(LONE_VICTIM, 0, 0);
    for (int t = 0; t < 5; t++)
      configure(t, STEAL_THRESHOLD, 1);
    wait_ingress(100);

    // the victim's pops start 3 to 8 cycles after the thief's; too early, and the take wins
    stolen_rounds = 0;
    for (int delay = 3; delay <= 8; delay++) begin
      pushes(LONE_THIEF, 1, 100, 0);
      wait_presented(LONE_THIEF, 100);
      run(40);
      pushes(LONE_VICTIM, 3, 100, 0);
      wait_pushes(LONE_VICTIM, 40);
      run(20);
      pops(LONE_THIEF, 1, 100);
      step();
      trigger = cycle;
      run(delay - 1);
      pops(LONE_VICTIM, 2, 100);
      start = cycle;
      while (core_pop_valid[LONE_THIEF] !== 1'b1 && cycle - start < 80) begin
        step();
        if (fabric_idle === 1'b1)
          error($sformatf("lone answer: fabric_idle high %0d cycles after the steal was asked", cycle - trigger));
      end
      if (core_pop_valid[LONE_THIEF] === 1'b1 && sb_home[presented_id(LONE_THIEF)] == LONE_VICTIM) begin
        stolen_rounds = stolen_rounds + 1;
        $display("lone answer: victim pops %0d cycles after the thief's, stolen descriptor presented %0d cycles after it",
                 delay, cycle - trigger);
      end
      pops(LONE_VICTIM, -1, 100);
      run(10);
      pops(LONE_VICTIM, 0, 0);
      pops(LONE_THIEF, -1, 100);
      run(10);
      pops(LONE_THIEF, 0, 0);
    end
    if (stolen_rounds == 0)
      error("lone answer: the thief never stole the victim's last deque entry");
    quiet();
    configure(4, PROBE_ENABLE, 15);
    wait_ingress(20);
    drain(600);
  endtask

  // Marks at three stops
  // Tiles 1 to 3 probe tile 0 and tile 0 probes tile 3, all four of them empty, so every link
  // from stop 4 round to stop 0 carries a probe or a refusal for tile 0 in every cycle. One core
  // of each of tiles 4, 5 and 6 then sends a single probe, which can enter at its stop (5, 6
  // and 7) only through that stop's mark, so the three stops hold marks at once. Tile 6's probe
  // is sent 0 to 4 cycles after the other two, so that in some rounds stops 5 and 6 mark flits
  // just before tile 6's probe has waited 16 cycles, and the first flits that pass stop 7 after
  // that carry their marks. Stop 7 must let them pass and mark the next flit without a mark. A
  // stop 7 that took such a mark over would leave the other stop holding a mark that never
  // comes back, so that stop could never mark again, and the mark case that follows in the ring
  // run would find tile 5 cut off at stop 6.

  // A single probe's steal takes 14 cycles uncontended, at most 31 more at its stop, and tile 7
  // answers two of them, so one answer can wait a cycle to be served and 47 cycles at stop 0
  // behind the other one, besides its own 47.
  localparam int SHOT_BOUND = 14 + 31 + 1 + 2 * 47;
  localparam int SHOT_OFFSETS = 5;
  bit marks_case = 0;

  task automatic three_marks();
    int shot [0:2];
    int victim [0:2];
    int popped [0:2];
    int took [0:2];
    bit done;
    shot = '{16, 20, 24};
    victim = '{7, 7, 5};
    quiet();
    drain(600);

    // victims hold work with their pops held off, each thief core one local descriptor
    for (int c = 28; c < 32; c++)
      load_core(c, 12);
    for (int c = 21; c < 24; c++)
      load_core(c, 12);
    for (int i = 0; i < 3; i++) begin
      pops(shot[i], 0, 0);
      pushes(shot[i], 1, 100, 0);
    end
    wait_all_pushes(100);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, 0);
    configure(0, FIXED_VICTIM, 3);
    configure(7, FIXED_VICTIM, 7);
    for (int i = 0; i < 3; i++) begin
      configure(shot[i] / 4, FIXED_VICTIM, victim[i]);
      configure(shot[i] / 4, PROBE_ENABLE, 1);
    end
    for (int c = 0; c < 16; c++)
      pops(c, -1, 100);
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(100);

    // each round takes the local descriptors, then waits for the three stolen ones
    marks_case = 1;
    for (int offset = 0; offset < SHOT_OFFSETS; offset++) begin
      for (int i = 0; i < 3; i++)
        wait_presented(shot[i], 40);
      run(10);
      for (int k = 0; k <= offset; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (k == (i == 2 ? offset : 0)) begin
            pops(shot[i], 1, 100);
            popped[i] = cycle + 1;
          end
        end
        step();
      end
      took = '{-1, -1, -1};
      done = 0;
      while (!done && cycle - popped[0] <= SHOT_BOUND + SHOT_OFFSETS + 1) begin
        step();
        done = 1;
        for (int i = 0; i < 3; i++) begin
          if (took[i] < 0 && core_pop_valid[shot[i]] === 1'b1 && sb_home[presented_id(shot[i])] / 4 == victim[i])
            took[i] = cycle - popped[i] - 1;
          if (took[i] < 0)
            done = 0;
        end
      end
      $display("three marks: tile 6 %0d cycles after tiles 4 and 5, steals of %0d, %0d and %0d cycles", offset, took[0],
               took[1], took[2]);
      for (int i = 0; i < 3; i++)
        if (took[i] < 0 || took[i] > SHOT_BOUND)
          error($sformatf("three marks: core %0d got no descriptor from tile %0d within %0d cycles", shot[i], victim[i],
                          SHOT_BOUND));

      // a local descriptor goes in behind the stolen one before the stolen one is taken
      for (int i = 0; i < 3; i++)
        pushes(shot[i], 1, 100, 0);
      for (int i = 0; i < 3; i++)
        wait_pushes(shot[i], 40);
      run(6);
      for (int i = 0; i < 3; i++)
        pops(shot[i], 1, 100);
    end
    marks_case = 0;

    configure(BROADCAST, STEAL_THRESHOLD, 0);
    for (int i = 0; i < 3; i++)
      configure(shot[i] / 4, PROBE_ENABLE, 15);
    wait_ingress(60);
    drain(600);
  endtask

  task automatic test_ring();
    int first_steal;
    int took;
    int sent;
    start_reset(6);
    quiet();

    // tiles 2 to 7 probe tile 0; tile 0 holds a few descriptors, so most answers are refusals
    for (int c = 0; c < 4; c++)
      load_core(c, 6);
    wait_all_pushes(100);
    for (int t = 2; t < 8; t++) begin
      configure(t, VICTIM_MODE, 1);
      configure(t, FIXED_VICTIM, 0);
    end
    for (int c = 8; c < 32; c++)
      pops(c, -1, 100);
    for (int t = 2; t < 8; t++)
      configure(t, STEAL_THRESHOLD, 1);
    wait_ingress(60);

    // A then B to the same register of the victim, twice, then a broadcast and unicasts after it
    ingress_stall_max = 0;
    ingress_percent = 100;
    configure(0, MONITOR_ENABLE, 0);
    configure(0, MONITOR_ENABLE, 1);
    configure(0, MONITOR_ENABLE, 1);
    configure(0, MONITOR_ENABLE, 0);
    configure(BROADCAST, MONITOR_ENABLE, 0);
    for (int t = 1; t < 8; t++)
      configure(t, MONITOR_ENABLE, 1);
    count_monitor_changes(took);
    $display("ring: configuration stream took %0d cycles, longest ingress wait %0d", took, ingress_stall_max);
    if (ingress_stall_max > 64)
      error($sformatf("ring: ingress waited %0d cycles behind the victim's stop", ingress_stall_max));
    expect_monitor(8'hFE, "after A then B and the broadcast");
    // tile 0: A0 B1 A1 B0, broadcast 0: one fall, one rise, one fall
    if (monitor_falls[0] != 2 || monitor_rises[0] != 1)
      error($sformatf("ring: tile 0 monitor fell %0d and rose %0d times, 2 and 1 expected", monitor_falls[0], monitor_rises[0]));
    for (int t = 1; t < 8; t++)
      if (monitor_falls[t] != 1 || monitor_rises[t] != 1)
        error($sformatf("ring: tile %0d saw the broadcast %0d times and its own write %0d times", t, monitor_falls[t],
                        monitor_rises[t]));
    if (stolen_total() == 0)
      error("ring: nothing stolen from the victim");

    broadcast_then_tile0("ring: broadcast then unicast to tile 0 under load");
    configure(BROADCAST, STEAL_THRESHOLD, 0);
    configure(BROADCAST, MONITOR_ENABLE, 1);
    wait_ingress(60);
    drain(600);

    three_marks();

    // Tiles 1 to 4 probe tile 7, which holds nothing and refuses one probe a cycle, so the
    // link into stop 6 carries a probe for tile 7 in every cycle. Tile 6 does not probe, so no
    // flit leaves the ring at stop 6, and tile 5, which probes tile 0, enters there only
    // through stop 6's mark. MARK_STEALS is derived in the design specification.
    for (int c = 0; c < 4; c++)
      load_core(c, 12);
    wait_all_pushes(100);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, 7);
    configure(5, FIXED_VICTIM, 0);
    configure(6, PROBE_ENABLE, 0);
    all_pops(-1, 100);
    for (int c = 0; c < 4; c++)
      pops(c, 0, 0);
    reset_statistics();
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(0);
    sent = cycle;
    while (stolen_in_tile(5) == 0 && cycle - sent < 300)
      step();
    if (stolen_in_tile(5) == 0)
      error("ring: tile 5 stole nothing from tile 0 within 300 cycles while its link was full");
    else begin
      first_steal = stolen_in_tile(5);
      run(MARK_INTERVAL);
      $display("ring: tile 5 stole %0d from tile 0 in %0d cycles after its first, with its link full",
               stolen_in_tile(5) - first_steal, MARK_INTERVAL);
      if (stolen_in_tile(5) - first_steal < MARK_STEALS)
        error($sformatf("ring: tile 5 stole %0d descriptors from tile 0 in %0d cycles through stop 6's mark, at least %0d expected",
                        stolen_in_tile(5) - first_steal, MARK_INTERVAL, MARK_STEALS));
    end
    configure(BROADCAST, STEAL_THRESHOLD, 0);
    configure(6, PROBE_ENABLE, 15);
    wait_ingress(60);
    drain(600);

    // The same with the ring idle, so that the unicast is offered in the first cycle the
    // hold-back allows and reaches tile 0 one cycle after the broadcast
    broadcast_then_tile0("ring: broadcast then unicast to tile 0 on an idle ring");

    // Configuration under contention at stop 0. Every other tile probes tile 2, which holds
    // nothing, so the link into stop 0 carries probes for tile 2 and refusals for tiles 0 and 1,
    // and tile 7's probes compete with the decoder for stop 0's slots.
    configure(BROADCAST, MONITOR_ENABLE, 1);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, 2);
    all_pops(-1, 100);
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    wait_ingress(60);
    for (int round = 0; round < 2; round++) begin
      configure(4, MONITOR_ENABLE, 0);
      configure(0, MONITOR_ENABLE, 0);
      configure(BROADCAST, MONITOR_ENABLE, 1);
      configure(0, MONITOR_ENABLE, 0);
      configure(4, MONITOR_ENABLE, 0);
      configure(BROADCAST, MONITOR_ENABLE, 0);
      configure(4, MONITOR_ENABLE, 1);
      configure(0, MONITOR_ENABLE, 1);
      count_monitor_changes(took);
      $display("ring: configuration stream under contention at stop 0 took %0d cycles", took);
      expect_monitor(8'h11, "ring: configuration under contention at stop 0");
      // tiles 0 and 4 go 0 1 0 0 1 from 1, the others see only the broadcasts, 1 then 0, from
      // 1 in the first round and from 0 in the second
      for (int t = 0; t < 8; t++) begin
        int falls;
        int rises;
        falls = (t == 0 || t == 4) ? 2 : 1;
        rises = (t == 0 || t == 4) ? 2 : round;
        if (monitor_falls[t] != falls || monitor_rises[t] != rises)
          error($sformatf("ring: tile %0d monitor fell %0d and rose %0d times under contention, %0d and %0d expected", t,
                          monitor_falls[t], monitor_rises[t], falls, rises));
      end
    end

    configure(BROADCAST, STEAL_THRESHOLD, 0);
    configure(BROADCAST, MONITOR_ENABLE, 1);
    wait_ingress(60);
    drain(600);

    answer_pair();
    lone_answer();
  endtask

  // Kept slot and self probes
  task automatic test_kept();
    int holder;
    int id;
    int first_seen [0:31];
    int start;
    int victim_tile;
    bit everyone;
    int stolen_id;
    int first_pop;
    int taken;
    int last_cycle;
    start_reset(6);
    quiet();

    // R1: high threshold, pop held off with a stolen descriptor in the kept slot
    for (int c = 0; c < 32; c++)
      if (c / 4 != 1)
        load_core(c, 10);
    wait_all_pushes(100);
    pops(4, 0, 0);
    pushes(4, 1, 100, 0);
    pops(5, 0, 0);
    pops(6, -1, 100);
    pops(7, 0, 0);
    wait_pushes(4, 40);
    configure(1, VICTIM_MODE, 0);
    configure(1, STEAL_THRESHOLD, 8);
    wait_ingress(300);
    $display("kept: free-running core 6 stole %0d", stolen_count[6]);
    if (stolen_count[4] != 0 || stolen_count[5] != 0 || stolen_count[7] != 0)
      error("kept: a core with its pop held off popped");
    if (stolen_count[6] < 4)
      error("kept: the free-running core of tile 1 stole too little");
    for (int c = 5; c < 8; c += 2) begin
      wait_presented(c, 10);
      if (sb_home[presented_id(c)] / 4 == 1)
        error($sformatf("kept: core %0d presents a descriptor of its own tile", c));
    end
    // core 5 holds its stolen descriptor presented for longer than a round trip, so no
    // second probe may go out; then three local descriptors arrive behind it (two take
    // entries, one left in the deque) and four pops with ready held high come back to back
    stolen_id = presented_id(5);
    first_pop = pop_log_count;
    pushes(5, 3, 100, 0);
    wait_pushes(5, 40);
    run(40);
    if (presented_id(5) != stolen_id || core_pop_valid[5] !== 1'b1)
      error("kept: core 5 lost its presented stolen descriptor");
    pops(5, 4, 100);
    run(6);
    taken = 0;
    for (int k = first_pop; k < pop_log_count; k++) begin
      if (pop_log_core[k % LOG_SIZE] == 5) begin
        id = pop_log_id[k % LOG_SIZE];
        if (taken > 0 && pop_log_cycle[k % LOG_SIZE] != last_cycle + 1)
          error($sformatf("kept: core 5 pop %0d came %0d cycles after the one before (bubble after a stolen descriptor)",
                          taken, pop_log_cycle[k % LOG_SIZE] - last_cycle));
        if (taken == 0 && id != stolen_id)
          error("kept: core 5 did not give its presented stolen descriptor first");
        if (taken > 0 && sb_home[id] != 5)
          error($sformatf("kept: core 5 pop %0d gave descriptor %0d of core %0d, a second stolen one while the first was presented",
                          taken, id, sb_home[id]));
        last_cycle = pop_log_cycle[k % LOG_SIZE];
        taken = taken + 1;
      end
    end
    if (taken != 4)
      error($sformatf("kept: core 5 gave %0d of 4 pops", taken));
    pops(5, 0, 0);

    // core 4: its local descriptor first, then the stolen one from the kept slot
    pop_one(4, 20, id);
    if (sb_home[id] != 4)
      error("kept: core 4 gave its stolen descriptor ahead of the presented local one");
    pop_one(4, 20, id);
    if (sb_home[id] / 4 == 1)
      error("kept: core 4 had no stolen descriptor waiting");
    configure(1, STEAL_THRESHOLD, 0);
    wait_ingress(40);
    drain(1000);

    // R3: broadcast fixed victim 5, every core eligible; 28 probes fill the victim's queue exactly
    victim_tile = 5;
    for (int c = 4 * victim_tile; c < 4 * victim_tile + 4; c++)
      load_core(c, 12);
    for (int c = 0; c < 32; c++)
      if (c / 4 != victim_tile)
        pops(c, 0, 0);
    wait_all_pushes(100);
    run(20);
    configure(BROADCAST, VICTIM_MODE, 1);
    configure(BROADCAST, FIXED_VICTIM, victim_tile);
    configure(BROADCAST, STEAL_THRESHOLD, 31);
    reset_statistics();
    wait_ingress(200);
    for (int c = 0; c < 32; c++) begin
      if (c / 4 == victim_tile) begin
        if (core_pop_valid[c] === 1'b1 && sb_home[presented_id(c)] / 4 != victim_tile)
          error($sformatf("kept: victim core %0d holds a stolen descriptor", c));
      end
      else if (core_pop_valid[c] !== 1'b1)
        error($sformatf("kept: thief core %0d got no answer from tile %0d (probe lost?)", c, victim_tile));
      else if (sb_home[presented_id(c)] / 4 != victim_tile)
        error($sformatf("kept: thief core %0d presents a descriptor of tile %0d", c, sb_home[presented_id(c)] / 4));
    end
    quiet();
    drain(1000);

    // R3: all-refusal rotation, then one tile with work must be found by every other core
    // Each tile in turn is the only one with work. The cores of the tile just upstream
    // reach it only through the rotation's skip of their own tile, because the rotation
    // has wrapped by then.
    configure(BROADCAST, VICTIM_MODE, 0);
    configure(BROADCAST, STEAL_THRESHOLD, 1);
    all_pops(-1, 100);
    wait_ingress(400);
    if (pop_log_count != pops_total)
      error("kept: pop log out of step");
    for (int round = 0; round < 8; round++) begin
      victim_tile = (3 + round) % 8;
      reset_statistics();
      for (int c = 0; c < 32; c++)
        pops(c, 0, 0);
      for (int c = 4 * victim_tile; c < 4 * victim_tile + 4; c++)
        pushes(c, 12, 100, 0);
      start = cycle;
      everyone = 0;
      while (!everyone && cycle - start < 400) begin
        step();
        everyone = 1;
        for (int c = 0; c < 32; c++)
          if (c / 4 != victim_tile && core_pop_valid[c] !== 1'b1)
            everyone = 0;
      end
      for (int c = 0; c < 32; c++)
        if (c / 4 != victim_tile && core_pop_valid[c] !== 1'b1)
          error($sformatf("kept: core %0d never found tile %0d, the only tile with work", c, victim_tile));
      $display("kept: every core found tile %0d within %0d cycles", victim_tile, cycle - start);
      drain(1000);
    end
    quiet();
    drain(1000);
  endtask

  // Push merge at a core that pushes and pops every cycle
  // The distributor's descriptor for core 1 loses at most one conflict before the alternation
  // turns to it, so it reaches the core about ten cycles after its beat, and no beat waits
  // longer than that plus one credit loop of tile 0. We allow 32 cycles for the stages the
  // interface does not fix, while a starved receive FIFO head shows as a wait without end.
  localparam int MERGE_WAIT = 32;
  localparam int MERGE_GAP = 3;
  int busy_refused;
  int busy_refused_max;
  int busy_empty;
  int busy_empty_max;

  // One cycle, with the longest runs of refused pushes and of empty pops at core 1
  task automatic busy_step();
    step();
    busy_refused = (core_push_valid[1] && core_push_ready[1] !== 1'b1) ? busy_refused + 1 : 0;
    busy_empty = (core_pop_ready[1] && core_pop_valid[1] !== 1'b1) ? busy_empty + 1 : 0;
    if (busy_refused > busy_refused_max)
      busy_refused_max = busy_refused;
    if (busy_empty > busy_empty_max)
      busy_empty_max = busy_empty;
  endtask

  task automatic test_merge();
    int depth;
    int first_id;
    int last_id;
    int marker;
    int start;
    int accepted;
    int longest;
    int pushed;
    int popped;
    int held;
    int held_tile0;
    int refused;
    int previous;
    int stall;
    int id;
    int log_start;
    int delivered;
    start_reset(6);
    quiet();
    all_pops(-1, 100);
    fill_cores(32'h2, depth);
    drain(400);

    // Core 1 loaded to one free entry. A distributor descriptor among its pushes wins the first
    // conflict after reset, so the alternation favours the core when the burst arrives.
    pops(1, 0, 0);
    ingress_enqueue_descriptor(6'd1, 0, 10'h0);
    pushes(1, depth, 100, 100);
    wait_ingress(0);
    wait_pushes(1, 60);
    run(20);

    // core 1 busy with one entry free, then a classifier burst
    pops(1, -1, 100);
    pushes(1, -1, 100, 100);
    run(20);
    ingress_bounded = 0;
    ingress_percent = 100;
    first_id = next_id;
    ingress_enqueue_descriptor(6'd1, 0, 10'h0);
    for (int i = 0; i < 8; i++)
      ingress_enqueue_descriptor(6'((i % 3 == 0) ? 0 : i % 3 + 1), 0, 10'h0);
    for (int i = 0; i < 40; i++)
      ingress_enqueue_descriptor(6'(4 + i % 28), 0, 10'h0);
    last_id = next_id;
    accepted = ingress_accepted;
    pushed = push_count[1];
    popped = pop_count[1];
    busy_refused = 0;
    busy_refused_max = 0;
    busy_empty = 0;
    busy_empty_max = 0;
    longest = 0;
    log_start = pop_log_count;
    start = cycle;
    while ((ingress_head != ingress_tail || ingress_hold) && cycle - start < 400) begin
      busy_step();
      if (ingress_stall > longest)
        longest = ingress_stall;
      if (ingress_stall == MERGE_WAIT + 1)
        error($sformatf("merge: beat %0d of 49 refused for %0d cycles while core 1 pushes and pops",
                        ingress_accepted - accepted + 1, MERGE_WAIT + 1));
    end
    if (ingress_head != ingress_tail || ingress_hold)
      error($sformatf("merge: %0d of 49 beats still refused %0d cycles into the burst", ingress_tail - ingress_head,
                      cycle - start));
    for (int i = 0; i < 200; i++)
      busy_step();
    delivered = -1;
    for (int k = log_start; k < pop_log_count; k++)
      if (pop_log_id[k % LOG_SIZE] == first_id)
        delivered = pop_log_cycle[k % LOG_SIZE] - start;
    if (delivered < 0 || delivered > MERGE_WAIT)
      error($sformatf("merge: the distributor's descriptor for core 1 not delivered within %0d cycles of the burst",
                      MERGE_WAIT));
    held = 0;
    held_tile0 = 0;
    for (int i = first_id; i < last_id; i++) begin
      if (sb_state[i] == HELD) begin
        held = held + 1;
        if (i < first_id + 9)
          held_tile0 = held_tile0 + 1;
      end
    end
    if (held != 0)
      error($sformatf("merge: %0d accepted descriptors undelivered (%0d of tile 0) while core 1 pushes and pops",
                      held, held_tile0));
    pushed = push_count[1] - pushed;
    popped = pop_count[1] - popped;
    if (delivered >= 0)
      $display("merge: descriptor for core 1 delivered in cycle %0d of the burst", delivered);
    $display("merge: longest ingress wait %0d cycles", longest);
    $display("merge: core 1 pushed %0d and popped %0d in %0d cycles", pushed, popped, cycle - start);
    if (busy_refused_max > MERGE_GAP)
      error($sformatf("merge: core 1 push refused %0d cycles in a row", busy_refused_max));
    if (busy_empty_max > MERGE_GAP)
      error($sformatf("merge: core 1 found nothing to pop %0d cycles in a row", busy_empty_max));
    if (pushed < cycle - start - 2 * MERGE_GAP || popped < cycle - start - 2 * MERGE_GAP)
      error("merge: core 1 fell behind one push and one pop a cycle");
    drain(600);

    // Pops held off with one entry free and a distributor descriptor for core 1 waiting. The
    // core's three loading pushes run out before the distributor's, so its last one most likely
    // wins a conflict and leaves the alternation at the distributor.
    ingress_bounded = 0;
    pops(1, 0, 0);
    for (int i = 0; i < depth - 2; i++)
      ingress_enqueue_descriptor(6'd1, 0, 10'h0);
    run(2);
    pushes(1, 3, 100, 100);
    wait_ingress(0);
    wait_pushes(1, 60);
    run(20);
    ingress_enqueue_descriptor(6'd1, 0, 10'h0);
    marker = next_id;
    ingress_enqueue_descriptor(6'd0, 0, 10'h0);
    wait_ingress(40);
    if (sb_state[marker] == POPPED)
      error("merge: the distributor took core 1's last free entry with no take");

    // the free entry and the push port's three
    previous = push_count[1];
    pushes(1, 4, 100, 100);
    start = cycle;
    while (push_count[1] - previous < 4 && cycle - start < 40)
      step();
    if (push_count[1] - previous < 4)
      error($sformatf("merge: core 1 locked out of its last free entry, %0d of 4 pushes accepted with its pops held off",
                      push_count[1] - previous));
    pushes(1, 1, 100, 100);
    run(30);
    refused = push_left[1];
    push_left[1] = 0;
    push_pending[1] = 0;
    if (refused == 0)
      error("merge: core 1 took more than one free entry and a full push port");
    if (sb_state[marker] == POPPED)
      error("merge: the distributor pushed into core 1's full deque");
    drain(600);

    // Core 1 stops popping while two distributor descriptors for it arrive, the stop swept
    // across their arrival. The entry that fills the deque comes with no take, so it must be
    // the core's own, and it is the third popped.
    for (int lag = 0; lag < 12; lag++) begin
      ingress_bounded = 0;
      pops(1, 0, 0);
      pushes(1, depth + 1, 100, 100);
      wait_pushes(1, 60);
      run(20);
      pops(1, -1, 100);
      pushes(1, -1, 100, 100);
      run(20);
      ingress_enqueue_descriptor(6'd1, 0, 10'h0);
      ingress_enqueue_descriptor(6'd1, 0, 10'h0);
      ingress_enqueue_descriptor(6'd0, 0, 10'h0);
      run(lag);
      pops(1, 0, 0);
      stall = 0;
      start = cycle;
      while (stall < 12 && cycle - start < 100) begin
        step();
        stall = core_push_ready[1] ? 0 : stall + 1;
      end
      if (stall < 12)
        error($sformatf("merge: stop at lag %0d, core 1's push port never filled", lag));
      push_left[1] = 0;
      push_pending[1] = 0;
      for (int i = 0; i < 3; i++)
        pop_one(1, 20, id);
      if (id >= 0 && sb_word[id][63] !== 1'b1)
        error($sformatf("merge: stop at lag %0d, distributor descriptor %0d filled core 1's last free entry with no take",
                        lag, id));
      drain(400);
    end
  endtask

  task automatic report_totals();
    $display("test %0s: %0d cycles, %0d pushes, %0d pops, %0d ingress beats", test_name, cycle, pushes_total, pops_total, ingress_accepted);
  endtask

  // Main
  initial begin
    errors = 0;
    cycle = 0;
    test_name = "random";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = (test_name == "workload") ? 19000 : 14000;

    rst_n = 0;
    reset_history = 8'hFF;
    reset_seen = 0;
    reset_released = -1;
    scan_en = 0;
    scan_in = 0;
    core_push_valid = 0;
    core_push_data = 0;
    core_pop_ready = 0;
    ingress_tvalid = 0;
    ingress_tuser = 0;
    ingress_tdata = 0;
    ingress_head = 0;
    ingress_tail = 0;
    ingress_hold = 0;
    ingress_percent = 100;
    ingress_auto_left = 0;
    ingress_auto_atomic = 0;
    ingress_stall = 0;
    ingress_stall_max = 0;
    ingress_bounded = 1;
    window_open = 0;
    window_cores = 0;
    next_id = 1;
    held_history = 0;
    reset_high_run = 0;
    last_pop_valid = 0;
    last_pop_ready = 0;
    sb_clear();
    for (int c = 0; c < 32; c++) begin
      push_left[c] = 0;
      push_percent[c] = 0;
      atomic_percent[c] = 0;
      push_pending[c] = 0;
      pattern_on[c] = 0;
      pop_left[c] = 0;
      pop_percent[c] = 0;
      push_count[c] = 0;
      pop_count[c] = 0;
    end
    reset_statistics();
    for (int i = 0; i < 64; i++)
      flow_table[i] = i[4:0];

    $display("test %0s seed %0d period %0.4f ns", test_name, seed, period_ns);
    if (test_name == "deque")
      test_deque();
    else if (test_name == "affinity")
      test_affinity();
    else if (test_name == "random")
      test_random();
    else if (test_name == "config")
      test_config();
    else if (test_name == "backpressure") begin
      test_backpressure();
      test_merge();
    end
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "reset_min")
      test_reset_min();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "saturation")
      test_saturation();
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "kept")
      test_kept();
    else if (test_name == "merge")
      test_merge();
    else
      error($sformatf("unknown test %0s", test_name));
    report_totals();
    finish_bench();
  end

  // Watchdog in simulated time, behind the cycle limit
  initial begin
    real watchdog_period;
    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.1198;
    #(25000.0 * watchdog_period);
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
