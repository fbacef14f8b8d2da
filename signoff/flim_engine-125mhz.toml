# flim_engine release 1.2 sign-off: release 1.1's function at 125 MHz
include = ["signoff/flim_engine-125mhz.limits.toml", "signoff/flim_engine.sources.toml",
           "signoff/flim_engine-125mhz.common.toml", "signoff/flim_engine-125mhz.vars.toml"]
name = "flim_engine-125mhz"
design = "$grade/design.json"

# Eight SRAMs and about 35,000 cells
patience = 3

# Power and static drop over the whole workload run
[power]
workload = "test=workload,seed=1"
