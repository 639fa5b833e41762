`timescale 1ns / 1ps

// the activity window opens once the three resets are released and closes
// with the bench's $finish
module power_estimate_window (
  input logic rst_core_n,
  input logic rst_cfg_n,
  input logic rst_dmd_n
);
  string activity_file;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      wait (rst_core_n && rst_cfg_n && rst_dmd_n);
      $display("WINDOW start %0.3f ns", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, harq_combiner_tb.dut);
    end
  end

  final $display("WINDOW end %0.3f ns", $realtime);
endmodule

bind harq_combiner_tb power_estimate_window window (.rst_core_n, .rst_cfg_n, .rst_dmd_n);

// Only the netlist's own nets are traced. A file rule holds only for files
// read after this one, so this file goes first on the command line, and the
// bench is cut by scope because a file rule on it would also cut the DUT
// below it.
`verilator_config
tracing_off -scope "harq_combiner_tb" -levels 1
tracing_off -scope "harq_combiner_tb.window"
tracing_off -file "*/sg13g2_udp.v"
tracing_off -file "*/sg13g2_stdcell.v"
tracing_off -file "*/RM_IHPSG13_2P_*.v"
