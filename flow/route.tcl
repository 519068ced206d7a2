source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
open_stage_corners grt
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl

# timing on the global route guides that detailed routing follows
estimate_parasitics -global_routing
set stage grt
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# the kit's technology has no antenna rules and no diode cell, so the check
# is the whole of the antenna step
check_antennas -report_file $build/route_antennas.rpt
write_db $build/route.odb

# timing on extracted parasitics
set stage route
read_extraction $stage
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl
