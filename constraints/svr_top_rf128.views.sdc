# the views leave the clock ports undriven, since the chip's own tree drives them and a driving cell would count
# into every arc; a mode's constraints (views_mode, func unless set) are read with the clock ports taken out of
# set_driving_cell
set views_sdc svr_top_rf128.func.sdc
if {[info exists ::views_mode]} {
  set views_sdc svr_top_rf128.$::views_mode.sdc
}
rename set_driving_cell set_driving_cell_mode
proc set_driving_cell {args} {
  set ports [delete_from_list [lindex $args end] [get_ports {clk_sample clk_fabric clk_scan}]]
  set_driving_cell_mode {*}[lrange $args 0 end-1] $ports
}
source [file join [file dirname [info script]] $views_sdc]
rename set_driving_cell {}
rename set_driving_cell_mode set_driving_cell
