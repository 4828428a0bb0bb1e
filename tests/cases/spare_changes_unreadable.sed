# Crafted bad input for the spare check: a function of two words in a copy of the change list, so
# that its first use line cannot be read
s/function error_first/function error first/
