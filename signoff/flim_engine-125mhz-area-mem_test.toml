# flim_engine release 1.3: power and static drop over one whole memory test
include = ["signoff/flim_engine-125mhz-area.limits.toml", "signoff/flim_engine.sources.toml",
           "signoff/flim_engine-125mhz.common.toml", "signoff/flim_engine-125mhz-area.vars.toml"]
name = "flim_engine-125mhz-area-mem_test"
design = "$grade/design.json"
patience = 3

[power]
workload = "test=mem_test,seed=21,mem_fault=alias,mem_fault_bank=5,mem_fault_word=300,mem_fault_alias=45"
from_ns = "mem_test_from_ns"
to_ns = "mem_test_to_ns"
