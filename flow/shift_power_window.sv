// Dump of the last shift cycles of the scan shift bench, for power analysis
`timescale 1ns/1ps

module mbd_shift_power_window;
  string file;
  int window;

  // The bench runs the functional clocks into the muxes, which a tester would hold in shift
  initial begin
    if ($test$plusargs("shift_power_quiet_clocks")) begin
      force mbd_scan_shift_tb.clk_core = 0;
      force mbd_scan_shift_tb.clk_mac = 0;
      force mbd_scan_shift_tb.clk_eb = 0;
      force mbd_scan_shift_tb.clk_ring = 0;
    end
  end

  // The window ends at the bench's last falling clk_scan edge, where it finishes, so the dump
  // holds exactly window whole periods and no trailing unknown values. Two levels take in the
  // ports of every cell, which power analysis reads as pins.
  initial begin
    if ($value$plusargs("shift_power_vcd=%s", file)) begin
      if (!$value$plusargs("shift_power_cycles=%d", window)) begin
        window = 200;
      end
      wait (mbd_scan_shift_tb.cycles > 0);
      if (window < 1 || window > mbd_scan_shift_tb.cycles) begin
        $fatal(1, "shift power: a window of %0d cycles does not fit the bench's %0d", window,
               mbd_scan_shift_tb.cycles);
      end
      repeat (mbd_scan_shift_tb.cycles - window) @(negedge mbd_scan_shift_tb.clk_scan);
      $dumpfile(file);
      $dumpvars(2, mbd_scan_shift_tb.dut);
      $display("shift power: dump of %0d cycles from %0t", window, $time);
    end
  end

endmodule
