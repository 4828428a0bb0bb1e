// Activity dumps of the peak and idle workloads, for power analysis
`timescale 1ns/1ps

// Two levels take in the ports of every cell of the flat netlist, which power analysis reads as
// pins. Each module names its bench, so only the one given as a top is elaborated.

// Peak workload: the whole run of the top-level bench from time zero
module mbd_power_window;
  string file;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(2, mbd_tb.dut);
      $display("power window: dump of the whole run from %0.3f ns", $realtime);
    end
  end

endmodule

// Idle workload: the idle window alone, or the whole run with +power_whole_run
module mbd_idle_power_window;
  string file;

  // The dump is switched off 1 ps after the window's last falling clk_core edge, so the changes of
  // that edge are in it. The simulator then writes every signal as unknown and a last time stamp at
  // the end of the run, so the rule that runs this cuts the file at its $dumpoff line.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if ($test$plusargs("power_whole_run")) begin
        $dumpfile(file);
        $dumpvars(2, mbd_idle_tb.dut);
        $display("power window: dump of the whole run from %0.3f ns", $realtime);
      end
      else begin
        wait (mbd_idle_tb.idle_window);
        $dumpfile(file);
        $dumpvars(2, mbd_idle_tb.dut);
        $display("power window: dump of the idle window from %0.3f ns", $realtime);
        wait (!mbd_idle_tb.idle_window);
        #0.001;
        $dumpoff;
        $display("power window: dump switched off at %0.3f ns", $realtime);
      end
    end
  end

endmodule
