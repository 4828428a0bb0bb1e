# The shift constraints with every clock's own setup figure below 3% of clk_scan's period, the SRAM
# clock pins' figures left as they are
s/^set_clock_uncertainty -setup 1\.200 \[all_clocks\]$/set_clock_uncertainty -setup 1.000 [all_clocks]/
