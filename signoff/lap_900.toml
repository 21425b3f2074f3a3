include = ["signoff/lap_900.limits.toml", "signoff/lap_900.power.toml", "signoff/lap_900.common.toml"]
name = "lap_900"
