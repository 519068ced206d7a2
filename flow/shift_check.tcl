# Mode shift on a stage's routed database and its extraction: worst setup
# and hold slack at SS, TT and FF.  The stage fails when either is below
# SHIFT_SLACK_LIMIT (ps, default 0) at any corner.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set stage $::env(SHIFT_STAGE)
set limit [expr {[info exists ::env(SHIFT_SLACK_LIMIT)] ? $::env(SHIFT_SLACK_LIMIT) : 0.0}]
set_thread_count $threads
open_stage_corners $stage {slow typical fast}
set ::clock_tree_built 1
read_constraints $sdc_shift
set_cut_resistance
foreach corner $::stage_corners {
  read_spef -corner $corner $build/$stage.spef
}

set report [open $build/${stage}_shift.rpt w]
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
puts [exec cat $build/${stage}_shift.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/${stage}_shift_hold.rpt
if {[llength $missed] > 0} {
  error "shift check: slack below $limit ps in mode shift at [join $missed {, }]"
}
puts "shift check: mode shift met at every corner"
