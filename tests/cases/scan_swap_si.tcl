# expect: chain 0 mismatch
# The flops at one position of chains 0 and 1 swap their SI nets, so the chains cross.
set break_chains {0 1}
set break_position 1000
