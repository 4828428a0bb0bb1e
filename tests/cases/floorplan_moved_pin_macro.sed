# clk_eb two tracks north, bank 2 one micron east
/^    - clk_eb + NET clk_eb /,/;$/ s/+ FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/+ FIXED ( \1 1154370 ) N ;/
s/^\(    - u_packet_buffer\.u_bank2\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \)745090 /\1746090 /
