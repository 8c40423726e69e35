# expect: FAIL  slvt_all
# Every RVT cell of the slice is swapped to its SLVT twin, which puts the
# slice, and the design as a whole, far over the limit.
if {$level eq "rsq_slice"} {
  foreach inst [$block getInsts] {
    if {[regsub {_R$} [[$inst getMaster] getName] _SL twin]} {
      $inst swapMaster [$database findMaster $twin]
    }
  }
}
