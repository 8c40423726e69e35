# expect: FAIL  spef_u_slice0
# The block's parasitics at SS are taken as missing, so no copy gets them.
lappend left_out $signoff_out/rsq_slice/parasitics/SS.spef
