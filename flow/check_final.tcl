source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
set slvt_limit [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 28.0}]

set failures 0
proc judge {ok item message} {
  if {$ok} {
    puts "check-final: pass $item"
  } else {
    puts "check-final: FAIL $item: $message"
    incr ::failures
  }
}

open_stage_corners final
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]

# threshold share and area of the logic cells, fill and taps aside
set logic 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $logic)}]
judge [expr {$logic > 0 && $share <= $slvt_limit}] \
  [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $logic] "the limit is $slvt_limit%"

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {$utilization > 0 && $utilization < 100}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area] \
  "utilization must lie between 0 and 100%"

# read path from the bank farthest from the egress pins, on extracted parasitics
set stage final
read_extraction $stage
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match m_axis_tdata* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + [$box xMin]}]
    set pin_y [expr {$pin_y + [$box yMin]}]
    incr pins
  }
}
set farthest ""
set distance -1
foreach inst [$block getInsts] {
  if {[regexp {^bank\\?\[([0-9])\\?\]\.ram\.ram$} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x / $pins) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y / $pins)}]
    if {$d > $distance} {
      set farthest $bank
      set distance $d
    }
  }
}
set bank_cell ""
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  if {[string map {\\ {}} [get_full_name $cell]] eq "bank\[$farthest\].ram.ram"} {
    set bank_cell $cell
  }
}
set captures {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  if {[regexp "^read_gather\\.bank\\\\?\\\[$farthest\\\\?\\\]\\.data" [get_full_name $cell]]} {
    lappend captures $cell
  }
}
if {$bank_cell eq "" || [llength $captures] == 0} {
  judge 0 "read path from the farthest bank" "no bank macro or capture register found (bank '$farthest')"
  puts "check-final: FAIL ($failures)"
  exit 1
}
set report $build/final_bank_read.rpt
set stream [open $report w]
puts $stream [format "farthest bank: %s, %.0f um from the egress pins" $farthest [ord::dbu_to_microns [expr {int($distance)}]]]
close $stream
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -from $bank_cell -to $captures -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay max -corner $corner -from $captures \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}

# slack is read before the next search, which frees the path ends of the last
proc worst_of {ends} {
  if {[llength $ends] == 0} {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
set into [worst_of [find_timing_paths -path_delay max -from $bank_cell -to $captures]]
set from [worst_of [find_timing_paths -path_delay max -from $captures]]
set worst [expr {[string is double -strict $into] && [string is double -strict $from] ? min($into, $from) : "unconstrained"}]
judge [expr {[string is double -strict $worst] && $worst >= 0}] \
  "read path from bank $farthest, worst slack $worst ps (in [file tail $report])" \
  "the read path from the farthest bank must be constrained and met"

if {$failures > 0} {
  puts "check-final: FAIL ($failures)"
  exit 1
}
puts "check-final: PASS"
