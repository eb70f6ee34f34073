set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_256x32.lef

# The hardened partition's abstract stands in for its netlist at the top.
if {[info exists ::env(PARTITION_DIR)]} {
  read_lef $::env(PARTITION_DIR)/iqt_carrier.lef
}
