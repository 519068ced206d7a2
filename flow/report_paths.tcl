# worst paths of one mode at one corner, each in a session of its own
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)

source $platform/liberty_suppressions.tcl
foreach lib [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] {
  read_liberty $lib
}
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/final.odb"}]
set extraction [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build/$::env(LAST_ECO).spef"}]
read_db $database
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $sdc_shift
} else {
  read_constraints $sdc_func
}
set_cut_resistance
read_spef $extraction

set report [file rootname $database]_paths_${mode}_${corner}.rpt
set fields {-fields {slew cap fanout} -digits 1}
set ways [get_cells -filter "ref_name == fakeram7_256x34" *]
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set dictionary [get_cells -filter "ref_name =~ SDFH*" dictionary*]
set lite [get_cells -filter "ref_name =~ SDFH*" registers*]

puts "paths: $mode at $corner"
if {$mode eq "shift"} {
  set shift_ends [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"] \
    [get_ports scan_out*]]
  report_checks -path_delay max -to $shift_ends {*}$fields > $report
  report_checks -path_delay min -to $shift_ends {*}$fields >> $report
} else {
  report_checks -path_delay max {*}$fields > $report
  report_checks -path_delay min {*}$fields >> $report
}
if {$mode eq "func"} {
  report_checks -path_delay max -from [get_clocks clk] -to [get_clocks lite_clk] {*}$fields >> $report
  report_checks -path_delay min -from [get_clocks clk] -to [get_clocks lite_clk] {*}$fields >> $report
  report_checks -path_delay max -from [get_clocks lite_clk] -to [get_clocks clk] {*}$fields >> $report
  report_checks -path_delay min -from [get_clocks lite_clk] -to [get_clocks clk] {*}$fields >> $report
  report_checks -path_delay max -from $banks {*}$fields >> $report
  report_checks -path_delay max -from $ways {*}$fields >> $report
  report_checks -path_delay max -from $dictionary -to $dictionary {*}$fields >> $report
}
