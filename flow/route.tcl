source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
open_stage_corners grt
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# the kit's technology has no antenna rules and no diode cell, so the check
# is the whole of the antenna step
check_antennas -report_file $build/route_antennas.rpt
write_db $build/route.odb

# timing on extracted parasitics
set stage route

# With two corners loaded, the extracted parasitics reach only one of them
# unless they are read back for each corner.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stage}.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/${stage}.spef
}
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl
