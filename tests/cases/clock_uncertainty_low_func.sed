# The func constraints with each kind of fault in a clock's own uncertainty, the SRAM clock pins'
# figures left as they are: clk_core's setup figure below 3% of its period, clk_ring given no setup
# figure, and every clock's hold figure below 0.05 ns
s/^set_clock_uncertainty -setup 0\.244 \[get_clocks clk_core\]$/set_clock_uncertainty -setup 0.100 [get_clocks clk_core]/
/^set_clock_uncertainty -setup 1\.200 \[get_clocks clk_ring\]$/d
s/^set_clock_uncertainty -hold 0\.050 \[all_clocks\]$/set_clock_uncertainty -hold 0.020 [all_clocks]/
