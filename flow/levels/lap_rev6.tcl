# CLOCK INSERTION
# The core's tree and port budgets count from release 1.1's mean insertion at SS, so the routed
# tree is padded up to it.
set clock_insertion {clk 325 cfg_clk 309}

# CLOCK BALANCE
# Release 1.1's own trees reach their registers 16 ps apart at SS (clk 325, cfg_clk 309 ps), and
# each tree must stay within 10 ps of its own. A root buffer that brings this block's trees to
# within 5 ps takes cfg_clk past that window, so the ECO balances them only past 20 ps, and
# sign-off times the paths between the clocks.
set clock_gap_limit 20.0

# PORT BUFFERS
# Setup repair at placement removed the buffer of ren_valid[0], which sign-off requires, so the
# port buffers are kept.
set keep_port_buffers 1
