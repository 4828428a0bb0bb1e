# The func constraints with a fault of each kind that the placed block's check reads at the SRAM
# clock pins: the clk_core pins are given hold uncertainty alone, and the clk_s6 read pins a setup
# figure below clk_s6's
/^set_clock_uncertainty -setup 0\.244 \[get_pins .*\\$/,/\]$/d
s/^set_clock_uncertainty -setup 0\.488 \[get_pins /set_clock_uncertainty -setup 0.244 [get_pins /
