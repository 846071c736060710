source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_lane/settings.tcl

read_layouts
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $sdc_file

# outline from the synthesized area, counting the scan flops that replace the plain ones, and the taps and
# repairs that placement adds
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_master [$db findMaster ${scan_master_prefix}R]
set scan_growth [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_growth}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core_area [expr {$cell_area * $placement_growth / $target_utilization}]

# the spare clusters count as cells, about one for each square of the grid's pitch
set spare_area [expr {$spare_cluster_area * ceil($core_area / ($spare_pitch * $spare_pitch))}]
set core_area [expr {($cell_area * $placement_growth + $spare_area) / $target_utilization}]

set site_master [$plain_master getSite]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set rows [expr {int(round(sqrt($core_area * $aspect_ratio) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
if {[info exists frozen_core]} {
  lassign $frozen_core rows sites
}
puts [format "floorplan: cells %.1f um2, spares %.1f um2, core %.1f um2, %d rows of %d sites" $cell_area $spare_area $core_area $rows $sites]
set core_x1 [expr {$core_margin + $sites * $site_width}]
set core_y1 [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $tracks_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# spare cells
source $root/flow/common/spares.tcl

# power grid, whose M6 straps are the supply pins of the lane
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid lane -layer M6 {*}[dict_options $strap_m6] -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# pins: stokes on the south edge, the rest on the north edge with the clock at its centre
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk_sample -layer $pin_layer -location [list $centre $north] -force_to_die_boundary
set south_ports [get_ports {stokes_data[*] stokes_valid}]
set centre_ports [get_ports {rst_n phase_align quarter_phase}]
set north_ports [delete_from_list [concat [all_inputs] [all_outputs]] [concat $south_ports $centre_ports [get_ports clk_sample]]]
set_io_pin_constraint -pin_names [get_full_names $south_ports] -region bottom:*
set_io_pin_constraint -pin_names [get_full_names $centre_ports] -region top:[expr {$centre - 4}]-[expr {$centre + 4}]
set_io_pin_constraint -pin_names [get_full_names $north_ports] -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer

# scan flops
source $root/flow/common/scan_swap.tcl

save_stage $build_dir/floorplan $design
