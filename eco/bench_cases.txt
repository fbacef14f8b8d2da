# Memory test runs of the testbench, one a line
#
# The bench allows twelve runs, and release 1.0 has eleven, so every memory
# test case is one run. Its whole-test fault comes from the plusargs below;
# the other faults are planted by the bench between tests.
+test=mem_test +seed=21 +mem_fault=alias +mem_fault_bank=5 +mem_fault_word=300 +mem_fault_alias=45
#
# One fault through a whole test, for a fault given by plusargs:
# +test=mem_fault +seed=22 +mem_fault=sa0 +mem_fault_bank=3 +mem_fault_word=17 +mem_fault_bit=5
# +test=mem_fault +seed=23 +mem_fault=tf_fall +mem_fault_bank=2 +mem_fault_word=511 +mem_fault_bit=0 +mem_fault2=sa1 +mem_fault2_bank=7 +mem_fault2_word=511 +mem_fault2_bit=0
