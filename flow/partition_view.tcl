# The partition's view gives each output arc one delay, from its late path, and each input
# one scalar setup and hold, taken without the 5% derate on the partition's own cells. Flat
# timing of both netlists therefore read hold from a partition output about 14 ps worse
# than the view (release run 2), and setup into a configuration input about 31 ps worse
# (top run 40: part_window[3][6] into u_carrier3/cfg_win_frames[6], +18.1 ps through the
# view, -12.8 ps flat). The top's repairs take the output arcs at a larger early derate
# and the input checks at a late derate. Sign-off and the views read the committed
# constraints alone.
if {[info exists partition_master]} {
  set partition_cells [get_cells -filter "ref_name == $partition_master"]
  set_timing_derate -early $partition_early_derate -cell_delay $partition_cells
  set_timing_derate -late $partition_check_derate -cell_check $partition_cells
}
