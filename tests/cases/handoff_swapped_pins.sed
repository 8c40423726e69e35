# expect: the abstract's shapes of egr_[a-z]* differ from the database's
s/^\(  PIN\|  END\) egr_valid$/\1 egr_swap/
s/^\(  PIN\|  END\) egr_sop$/\1 egr_valid/
s/^\(  PIN\|  END\) egr_swap$/\1 egr_sop/
