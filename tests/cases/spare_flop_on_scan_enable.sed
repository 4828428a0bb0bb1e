# Crafted bad input for the spare check: in a copy of the derivative's DEF, the scan enable of
# spare_g00_sdfrbpq_0 leaves its tie net for scan_en, as it would if the stitcher took the spare flop
# for a scan flop
s/ ( spare_g00_sdfrbpq_0 SCE )//
s/^\(    - scan_en ( PIN scan_en )\)/\1 ( spare_g00_sdfrbpq_0 SCE )/
