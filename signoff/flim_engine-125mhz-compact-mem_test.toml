# flim_engine release 1.4: power and static drop over one whole memory test
include = ["signoff/flim_engine-125mhz-compact.limits.toml", "signoff/flim_engine-125mhz-compact.sources.toml",
           "signoff/flim_engine-125mhz.common.toml", "signoff/flim_engine-125mhz-compact.vars.toml"]
name = "flim_engine-125mhz-compact-mem_test"
design = "$grade/design.json"
patience = 3

[power]
workload = "test=mem_test,seed=21,mem_fault=alias,mem_fault_bank=5,mem_fault_word=300,mem_fault_alias=45"
from_ns = "mem_test_from_ns"
to_ns = "mem_test_to_ns"
