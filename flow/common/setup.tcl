# read by every layout stage: THREADS, and the level's settings file

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global extra_libs
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# from the clock tree on, setup and hold are repaired at the slow and fast corners together
proc read_corner_libraries {} {
  global extra_libs
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [kit_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# after the clock tree every mode is timed at both corners, func in scenes ss and ff and each other mode in
# scenes MODE_ss and MODE_ff; a mode's scenes must stand before its SDC is read, or its port delays miss the tree
proc read_modes {} {
  global sdc_file other_modes extra_libs rc_script
  set_mode func
  read_sdc $sdc_file
  dict for {mode sdc} $other_modes {
    set_mode $mode
    foreach corner {ss ff} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_libs [string toupper $corner]] $extra_libs]
    }
    read_sdc -mode $mode $sdc
    if {$mode eq "shift"} {
      free_scan_enable
    }
  }
  set_mode func
  source $rc_script
}

# a clock gate whose test enable is held at 1 passes no rising edge in the timer, which would leave the scan links
# into gated flops without hold repair, so the flow times shift with scan_en free; sign-off holds it at 1
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}

proc scene_names {} {
  global other_modes
  set names {func {ss ff}}
  foreach mode [dict keys $other_modes] {
    dict set names $mode [list ${mode}_ss ${mode}_ff]
  }
  return $names
}

proc read_layouts {} {
  global tech_lef cell_lefs extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
  }
}

proc read_constraints {sdc} {
  global rc_script
  read_sdc $sdc
  source $rc_script
}

proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

proc get_full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}
