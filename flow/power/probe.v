// Dump of the power virus's measured window, beside the bench
`timescale 1ns/1ps
module wsf_power_probe;

  string dump_file;
  integer cycles = 0;
  real opened_ns;

  initial begin
    if (!$value$plusargs("power_dump=%s", dump_file)) begin
      $display("POWER FAIL: +power_dump must be given");
      $finish;
    end
  end

  // Window as the bench opens and closes it
  always @(posedge wsf_fabric_tb.window_open) begin
    opened_ns = $realtime;
    $display("POWER window opens at %0.3f ns", opened_ns);
    $dumpfile(dump_file);
    $dumpvars(1, wsf_fabric_tb.dut);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile0);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile1);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile2);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile3);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile4);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile5);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile6);
    $dumpvars(1, wsf_fabric_tb.dut.u_tile7);
  end

  always @(negedge wsf_fabric_tb.window_open) begin
    $dumpoff;
    $dumpflush;
    $display("POWER window closes at %0.3f ns after %0d cycles", $realtime, cycles);
  end

  always @(posedge wsf_fabric_tb.clk) begin
    if (wsf_fabric_tb.window_open)
      cycles = cycles + 1;
    if (wsf_fabric_tb.cycle % 1000 == 0)
      $display("POWER cycle %0d at %0.1f ns", wsf_fabric_tb.cycle, $realtime);
  end

endmodule
