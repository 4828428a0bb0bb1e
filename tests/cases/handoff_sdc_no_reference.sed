s/-clock clk_mac -reference_pin \[get_pins {[^}]*}\]/-clock clk_mac/
