# flim_engine release 1.3 sign-off: release 1.2's function with its area recovered
include = ["signoff/flim_engine-125mhz-area.limits.toml", "signoff/flim_engine.sources.toml",
           "signoff/flim_engine-125mhz.common.toml", "signoff/flim_engine-125mhz-area.vars.toml"]
name = "flim_engine-125mhz-area"
design = "$grade/design.json"

# Eight SRAMs and about 33,000 cells
patience = 3

# Power and static drop over the whole workload run
[power]
workload = "test=workload,seed=1"
