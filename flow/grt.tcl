source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
open_stage_corners cts
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# scan_en is constant in both modes, so repair skips it and it would reach the
# router as one net of 18,000 pins. It gets its buffer tree here, with the
# case analysis lifted for that repair only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# signals stay on M7 and below, M8 and M9 carry the supply only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup and slew are repaired on routed lengths, routing only what changed.
# Hold is left to the routed database: in this window every hold buffer
# reruns the global router over the whole grid, and a repair of a few
# thousand endpoints did not end in 40 minutes.
global_route -start_incremental
# with a margin, so that detailed routing does not push pins past the limits
# (route-2 had 587 pins over the slew limit at SS before its repair)
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_incremental_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/grt.odb
set stage grt
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl
