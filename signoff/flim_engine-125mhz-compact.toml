# flim_engine release 1.4 sign-off: release 1.2's function in the compact outline
include = ["signoff/flim_engine-125mhz-compact.limits.toml", "signoff/flim_engine-125mhz-compact.sources.toml",
           "signoff/flim_engine-125mhz.common.toml", "signoff/flim_engine-125mhz-compact.vars.toml"]
name = "flim_engine-125mhz-compact"
design = "$grade/design.json"

# Eight SRAMs and about 33,000 cells
patience = 3

# Power and static drop over the whole workload run
[power]
workload = "test=workload,seed=1"
