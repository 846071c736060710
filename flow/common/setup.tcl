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
