# The speed grade's bench and gate-level checks with the clocks at whole picoseconds, under a
# name of its own, so that the rows listed for lap_900 at 1.111 ns do not apply.
include = ["signoff/lap_900.limits.toml", "signoff/lap_900.power.toml", "signoff/lap_900.common.toml"]
name = "lap_900_whole_ps"
