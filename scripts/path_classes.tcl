# worst setup and hold slack of each pair of launch and capture clocks, on a sign-off export
# (RUN: the sign-off output folder, MODE and CORNER: one of its timing sessions, SDC: the constraints to time with,
# EXTRA_LEFS: the abstracts of hardened blocks)

set run $::env(RUN)
set session $run/timing/$::env(MODE)/$::env(CORNER)

# the libraries and parasitics that the sign-off session read
set script [open $session/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  error "path_classes: no library list in $session/sta.tcl"
}
foreach lib $libs {
  read_liberty $lib
}
source [file join [file dirname [info script]] .. flow common kit.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $run/layout/final.def
read_spef $run/parasitics/$::env(CORNER).spef

set ::clock_tree_built 1
read_sdc $::env(SDC)

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach check {max min} {
  foreach launch $clocks {
    foreach capture $clocks {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "class %s %s %s %.1f %s" $check $launch $capture [expr {$slack * 1.0}] $endpoint]
    }
  }
}
