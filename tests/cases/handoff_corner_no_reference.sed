s/-clock clk_scan -reference_pin \[get_pins {[^}]*}\]/-clock clk_scan/
