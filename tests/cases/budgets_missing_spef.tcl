# expect: BUDGETS FAIL: .*5_route.spef.missing is missing
# The top's parasitics are taken from a file that does not exist.
set spef $spef.missing
