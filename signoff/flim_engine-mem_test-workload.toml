# flim_engine release 1.1: power and static drop of the functional workload on the ECO layout
include = ["signoff/flim_engine.limits.toml", "signoff/flim_engine.sources.toml",
           "signoff/flim_engine-mem_test.frozen.toml", "signoff/flim_engine-mem_test.common.toml"]
name = "flim_engine-mem_test-workload"
design = "$eco/design.json"
patience = 3

[power]
workload = "test=workload,seed=1"
