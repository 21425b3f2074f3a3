# The router's own repair of clock skew after the tree is built.
repair_clock_tree -max_skew $max_skew
