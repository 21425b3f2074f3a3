# CELLS
# SLVT is about 15% faster than LVT at SS and leaks several times more, so only setup repair
# takes it, on paths that miss in LVT.
set setup_only_cells {*_ASAP7_75t_SL}

# FILL
# The filler placer matches each cell's implant, so SLVT cells need SLVT fillers beside them.
set fill_masters [concat $fill_masters [string map {_75t_L _75t_SL} $fill_masters]]

# CLOCK INSERTION
# The core's tree and port budgets count from release 1.1's mean insertion at SS, so the
# routed tree is padded up to it.
set clock_insertion {clk 325 cfg_clk 309}
