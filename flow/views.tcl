set level_dir $::env(LEVEL_DIR)
set view_dir $level_dir/views
file mkdir $view_dir
set corner $::env(CORNERS)
set view [string toupper $corner]

read_db $level_dir/3_place.odb
source $::env(FLOW_DIR)/libs.tcl
set partition_view 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name iqt_carrier_$view -cell_name iqt_carrier $view_dir/iqt_carrier_$view.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/iqt_carrier.lef
}
