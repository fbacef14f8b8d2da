# flim_engine release 1.1 sign-off: the memory test as a functional ECO on release 1.0
include = ["signoff/flim_engine.limits.toml", "signoff/flim_engine.sources.toml",
           "signoff/flim_engine-mem_test.frozen.toml", "signoff/flim_engine-mem_test.common.toml"]
name = "flim_engine-mem_test"
design = "$eco/design.json"

# Eight SRAMs and about 35,000 cells
patience = 3

# Power and static drop over one whole memory test, whose eight SRAMs read
# and write in every cycle. The functional workload on the same layout is
# judged by flim_engine-mem_test-workload.toml.
[power]
workload = "test=mem_test,seed=21,mem_fault=alias,mem_fault_bank=5,mem_fault_word=300,mem_fault_alias=45"
from_ns = "mem_test_from_ns"
to_ns = "mem_test_to_ns"
