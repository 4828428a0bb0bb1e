# Crafted bad input for the spare check: spare_g00_nand2_0/A is cut from its tie net in a copy of
# the final DEF, so that one spare input is left open
s/ ( spare_g00_nand2_0 A )//
