/^set_output_delay .* \$ring_outputs$/d
$a\
set_false_path -hold -to [get_pins u_no_such_block/D]
