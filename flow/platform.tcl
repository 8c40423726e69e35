set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set lib_cache $::env(LIB_CACHE)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# The kit ships most Liberty files gzipped, and ABC reads only plain text, so
# they are read from an unpacked copy in the build folder.
proc cell_libs {corner vts} {
  global nldm_dir lib_cache
  set libs {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_cache/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib
    }
    lappend libs $lib_cache/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    lappend libs [seq_lib $corner $vt]
  }
  return $libs
}

proc seq_lib {corner vt} {
  global nldm_dir
  return $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc cell_lefs {vts} {
  global platform_dir
  set tags {LVT L RVT R SLVT SL}
  return [lmap vt $vts {string cat $platform_dir/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef}]
}

proc vt_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Every fakeram view is typical only, so the same file serves each corner.
proc macro_libs {masters} {
  global nldm_dir
  return [lmap master $masters {string cat $nldm_dir/$master.lib}]
}

proc macro_lefs {masters} {
  global platform_dir
  return [lmap master $masters {string cat $platform_dir/lef/$master.lef}]
}

proc macro_area {master} {
  global platform_dir
  set lef [open $platform_dir/lef/$master.lef]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no size in $platform_dir/lef/$master.lef"
  }
  return [expr {$width * $height}]
}

proc macro_liberty_area {master} {
  global nldm_dir
  set lib [open $nldm_dir/$master.lib]
  set text [read $lib]
  close $lib
  if {![regexp {area\s*:\s*([0-9.]+)} $text -> area]} {
    error "no area in $nldm_dir/$master.lib"
  }
  return $area
}
