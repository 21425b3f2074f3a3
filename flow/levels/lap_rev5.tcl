# CLOCK INSERTION
# The core's tree and port budgets count from release 1.1's mean insertion at SS, so the
# routed tree is padded up to it.
set clock_insertion {clk 325 cfg_clk 309}
