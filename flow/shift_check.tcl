# One mode (CHECK_MODE, default shift) on a stage's routed database and its
# extraction: worst setup and hold slack at SS, TT and FF.  The stage fails
# when either is below SHIFT_SLACK_LIMIT (ps, default 0) at any corner.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set stage $::env(SHIFT_STAGE)
set limit [expr {[info exists ::env(SHIFT_SLACK_LIMIT)] ? $::env(SHIFT_SLACK_LIMIT) : 0.0}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "shift"}]
set_thread_count $threads
open_stage_corners $stage {slow typical fast}
set ::clock_tree_built 1
set_cut_resistance
foreach corner $::stage_corners {
  read_spef -corner $corner $build/$stage.spef
}
# The constraints are read after the extraction, so that each port budget's
# reference register is chosen on extracted arrivals, as the sign-off does.
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]

set report [open $build/${stage}_${mode}.rpt w]
puts $report "corner  setup_wns  hold_wns"
set missed {}
foreach corner $::stage_corners {
  set setup [corner_worst $corner max]
  set hold [corner_worst $corner min]
  puts $report [format "%-7s %9.2f %9.2f" $corner $setup $hold]
  if {$setup < $limit || $hold < $limit} {
    lappend missed $corner
  }
}
close $report
puts [exec cat $build/${stage}_${mode}.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/${stage}_${mode}_hold.rpt
if {[llength $missed] > 0} {
  error "$mode check: slack below $limit ps in mode $mode at [join $missed {, }]"
}
puts "$mode check: mode $mode met at every corner"
