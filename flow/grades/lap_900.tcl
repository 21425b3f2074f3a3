# CELLS
# SLVT is about 15% faster than LVT at SS and leaks several times more, so only setup repair
# takes it, on paths that miss in LVT.
set setup_only_cells {*_ASAP7_75t_SL}
