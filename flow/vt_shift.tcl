# Shift hold after the threshold swap.  Mode func holds scan_en at 0, so the
# swap never times the scan enable, which reaches the register file's
# flip-flops beside its west pin in about 60 ps while their clock comes 40 ps
# after the clk registers' mean.  A register short of hold in mode shift gets
# the faster flavour of the clock cell above it, which brings its clock
# earlier without moving a wire, up to three levels.  The stage then times
# both modes again on the same extraction.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set stage [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "vt"}]
set hold_target [expr {[info exists ::env(VT_SHIFT_HOLD_TARGET)] ? $::env(VT_SHIFT_HOLD_TARGET) : 3.0}]
set_thread_count $threads
open_stage_corners $stage {slow typical fast}
set ::clock_tree_built 1
set_cut_resistance
foreach corner $::stage_corners {
  read_spef -corner $corner $build/$stage.spef
}
# The constraints are read after the extraction, so that each port budget's
# reference register is chosen on extracted arrivals, as the sign-off does.
read_constraints $sdc_shift
set db [ord::get_db]
set block [ord::get_db_block]

proc faster_clock_twin {master_name} {
  if {![regexp {^((?:BUF|ICG)[^_]*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  return [expr {[$::db findMaster $twin] eq "NULL" ? "" : $twin}]
}

proc clock_cell_above {register_inst levels} {
  set sink [$register_inst findITerm CLK]
  set cell NULL
  for {set level 1} {$level <= $levels} {incr level} {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    set sink [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$sink eq "NULL"} {
      return NULL
    }
  }
  return $cell
}

# cells after an input port on a path to the endpoint; a path from a port is
# timed in shift alone or against the port's own budget in func, so slowing
# such a cell leaves the register paths as they are
proc port_path_cells {end} {
  set start [get_full_name [get_property $end startpoint]]
  if {[llength [get_ports -quiet $start]] != 1} {
    return {}
  }
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] ne $start && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && $inst ne "" && [$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
  }
  return $cells
}

proc slower_twin {master_name} {
  if {![regexp {^((?:BUF|INV|HB)[^_]*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  return [expr {[$::db findMaster $twin] eq "NULL" ? "" : $twin}]
}

foreach corner $::stage_corners {
  puts [format "vt shift: read %s hold WNS %.2f ps" $corner [corner_worst $corner min]]
}

set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target]
  if {[llength $ends] == 0} {
    puts "vt shift: round $round, no endpoint short of $hold_target ps"
    break
  }
  set worst [get_property [lindex $ends 0] slack]
  set moved {}
  set slowed 0
  foreach end $ends {
    foreach inst_name [port_path_cells $end] {
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      set twin [slower_twin $master]
      if {$twin ne "" && $inst_name ni $moved} {
        replace_cell $inst_name $twin
        lappend moved $inst_name
        lappend swapped [list $inst_name $master $twin]
        incr slowed
      }
    }
  }
  foreach end $ends {
    if {[catch {get_cells -of_objects [get_property $end endpoint]} register] || [llength $register] != 1 ||
        ![string match SDF* [get_property $register ref_name]]} {
      continue
    }
    for {set level 1} {$level <= 3} {incr level} {
      set cell [clock_cell_above [sta::sta_to_db_inst $register] $level]
      if {$cell eq "NULL"} {
        break
      }
      if {[$cell getName] in $moved} {
        break
      }
      set master [[$cell getMaster] getName]
      set twin [faster_clock_twin $master]
      if {$twin ne ""} {
        replace_cell [$cell getName] $twin
        lappend moved [$cell getName]
        lappend swapped [list [$cell getName] $master $twin]
        break
      }
    }
  }
  puts [format "vt shift: round %d, %d endpoints short (worst %.2f ps), %d port path cells slower, %d clock cells faster" \
    $round [llength $ends] $worst $slowed [expr {[llength $moved] - $slowed}]]
  if {[llength $moved] == 0} {
    break
  }
}

foreach corner $::stage_corners {
  puts [format "vt shift: %s hold WNS %.2f ps" $corner [corner_worst $corner min]]
}
set handle [open $build/${stage}_shift_swapped.txt w]
foreach row $swapped {
  puts $handle [join $row " "]
}
close $handle
puts "vt shift: [llength $swapped] clock cells swapped"
write_db $build/$stage.odb
source $flow_dir/clock_report.tcl
