# expect: BUDGETS FAIL: the slice's late and early latency are not given as two numbers
# Only the late latency reaches the top's run.
set ::env(BUDGET_SLICE_LATENCY) 466.0
