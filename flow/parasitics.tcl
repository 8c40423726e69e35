# ROUTED PARASITICS
# extract_parasitics alone leaves the timer without wire parasitics: a routed
# slice then timed with pin loads only, and its hold figures were 25 ps and
# more too pessimistic and its setup figures too hopeful. The extracted
# network is therefore written as SPEF and read back for each corner of the
# session. The cut resistances are those that the sign-off extraction sets,
# since the technology gives the cuts none.
# corners: the session's corners as define_corners named them, or none for a
# session of one corner.
proc read_routed_parasitics {spef corners} {
  global platform_dir
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "the technology has no cut layer $layer"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
