# deliberate test bug: scan_in[3] is cut from every load, so chain 3 shifts nothing but X,
# which the scan shift simulation must catch
s/\.\([A-Z_]*\)(scan_in\[3\])/.\1()/g
