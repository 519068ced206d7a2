# Threshold swap on the routed database.  The kit's flavours of a cell share
# one footprint and the same pin shapes (they differ only in the threshold
# implant layers), so a cell given another flavour keeps every routed wire:
# nothing is placed or routed again.  In this order:
#
# - the clock tree's cells take faster or slower flavours where that narrows
#   the skew within clk at SS and brings lite_clk's mean arrival to clk's
#   (flow/clock_vt.tcl);
# - registers on port paths whose clock arrives far from the mean of such
#   registers get SLVT clock gates and leaf buffers above them, which bring
#   their clock earlier;
# - the last setup misses at SS: cells on the data path of each endpoint
#   short of the setup margin get their SLVT flavour.  A cell is swapped
#   only where it is not a latch, clock gate or memory and keeps hold slack
#   to spare at every corner loaded, so that a faster cell does not break
#   hold.  Mode func times the scan data inputs for hold as well (scan_en
#   held at 0 disables none of the SI checks) with the same hold uncertainty
#   within clk as mode shift, so a register's hold slack here covers its
#   scan path;
# - pins over the slew or capacitance limit: the net's driver takes its SLVT
#   flavour where hold allows;
# - hold short of 6 ps after the detailed route: cells on the path take a
#   slower flavour where setup keeps twice the setup margin.
#
# The stage then extracts again and stops if hold is missed at any corner.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set eco_in [expr {[info exists ::env(VT_IN)] ? $::env(VT_IN) : "eco"}]
set vt_out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "vt"}]
# ps; the setup target at SS and the hold slack that a swapped cell keeps.
# The setup target is 3 ps above the block's 15 ps goal, which covers the
# gap between the flow's extraction and the sign-off's (0.01 ps on vt-2)
# with room
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 18.0}]
set hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 15.0}]
set max_rounds 12
set_thread_count $threads
open_stage_corners $eco_in {slow typical fast}
set ::clock_tree_built 1
set_cut_resistance
foreach corner $::stage_corners {
  read_spef -corner $corner $build/$eco_in.spef
}
# The constraints are read after the extraction, so that each port budget's
# reference register is chosen on extracted arrivals, as the sign-off does.
read_constraints $sdc_func
set db [ord::get_db]
set block [ord::get_db_block]

proc corner_figures {label} {
  foreach corner $::stage_corners {
    dict set ::figures $corner [list [corner_worst $corner max] [corner_worst $corner min]]
    puts [format "vt swap: %s %s setup WNS %.2f ps, hold WNS %.2f ps" $label $corner {*}[dict get $::figures $corner]]
  }
}

# master name of the SLVT twin, or "" where there is none or none is wanted
proc slvt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|TIE|FILLER|TAP|DECAP)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[$::db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the cells whose delay a path end's path holds: the launching register
# (its clock-to-output delay) and the cell of each output pin after the
# path's start, by their names in the database (the timer's names escape
# the brackets of bus bits)
proc path_cells {end} {
  set cells {}
  set start_pin [get_property $end startpoint]
  set launch [get_cells -quiet -of_objects $start_pin]
  if {[llength $launch] == 1} {
    lappend cells [[sta::sta_to_db_inst $launch] getName]
  }
  set start [get_full_name $start_pin]
  set past_start 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {!$past_start} {
      if {[get_full_name $pin] eq $start} {
        set past_start 1
      }
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && $inst ne "" && [$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
  }
  return $cells
}

# the worst setup slack over every corner loaded at the cell's outputs
proc cell_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the worst hold slack over every corner loaded at the cell's outputs, and
# at a register's data inputs too, whose hold time changes with the flavour
proc cell_hold_slack {inst} {
  set worst 1e30
  set register [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {!([$iterm isOutputSignal] || ($register && $name in {D SI}))} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

corner_figures "read"
set swapped {}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
source $flow_dir/clock_vt.tcl

# Registers on port paths, by clock: each register whose data input an input
# port reaches, or whose output reaches an output port.  The clock ports and
# scan_en, which func holds at 0, are left out.
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk lite_clk scan_en}} continue
  set port
}]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach cell [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells -flat] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
set port_clock_pins [dict create]
foreach name [dict keys $port_registers] {
  set pin [get_pins $name/CLK]
  dict lappend port_clock_pins [get_full_name [lindex [get_property $pin clocks] 0]] $pin
}

# the spread of the port registers' clock arrival about their mean: the
# latest at SS and the earliest at FF, in ps, with the registers over a bound
proc port_spread {pins bound} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set worst 0.0
  set over {}
  foreach pin $pins arrival_late $late arrival_early $early {
    set spread [expr {max(abs($arrival_late - $late_mean), abs($arrival_early - $early_mean))}]
    set worst [expr {max($worst, $spread)}]
    if {$spread > $bound} {
      lappend over $pin
    }
  }
  return [list $worst $over]
}

# A port register late by more than the bound gets the SLVT flavour of the
# clock gate or leaf buffer that drives it; while it is still late, the
# buffer above that follows, up to four levels.  An earlier clock spends hold
# slack at the registers that it launches, so the setup swap below and the
# hold check at the end see the new arrivals.
set port_bound 40.0

# the clock cell the given number of levels above a register's clock pin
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

dict for {clock pins} $port_clock_pins {
  lassign [port_spread $pins $port_bound] worst over
  puts [format "vt swap: %d port registers on %s, spread about their mean %.1f ps, %d over %.0f ps" \
    [llength $pins] $clock $worst [llength $over] $port_bound]
  for {set level 1} {$level <= 4 && [llength $over] > 0} {incr level} {
    set late_mean [mean_of [lmap p $pins {get_property $p arrival_max_rise}]]
    foreach pin $over {
      set register [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin arrival_max_rise] <= $late_mean} {
        puts "vt swap: port register $register arrives early, left alone"
        continue
      }
      set cell [clock_cell_above [sta::sta_to_db_inst [get_cells -of_objects $pin]] $level]
      if {$cell eq "NULL"} {
        continue
      }
      set master [[$cell getMaster] getName]
      if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base] && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
        replace_cell [$cell getName] ${base}_ASAP7_75t_SL
        lappend swapped [list [$cell getName] $master ${base}_ASAP7_75t_SL]
        puts "vt swap: clock cell [$cell getName] ($master), level $level above port register $register, to SLVT"
      }
    }
    lassign [port_spread $pins $port_bound] worst over
    puts [format "vt swap: port registers on %s after level %d: spread %.1f ps, %d over %.0f ps%s" \
      $clock $level $worst [llength $over] $port_bound [join [lmap pin $over {format ", %s %.1f/%.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]}] ""]]
  }
}
set refused [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    puts "vt swap: round $round, no endpoint short of $setup_margin ps at SS"
    break
  }
  set worst [get_property [lindex $ends 0] slack]
  set candidates [dict create]
  foreach end $ends {
    foreach inst_name [path_cells $end] {
      if {[dict exists $candidates $inst_name] || [dict exists $refused $inst_name]} {
        continue
      }
      set twin [slvt_twin [[[$block findInst $inst_name] getMaster] getName]]
      if {$twin ne ""} {
        dict set candidates $inst_name $twin
      }
    }
  }
  # registers only once no other cell on the failing paths is left: a
  # register's clock pin load changes with its flavour, and with it the
  # arrival at its neighbours on the leaf
  set logic [dict filter $candidates script {inst_name twin} {expr {![regexp {^(SDF|DFF)} $twin]}}]
  set count 0
  set held_hold 0
  dict for {inst_name twin} [expr {[dict size $logic] > 0 ? $logic : $candidates}] {
    set inst [$block findInst $inst_name]
    if {[cell_hold_slack $inst] < $hold_margin} {
      dict set refused $inst_name hold
      incr held_hold
      continue
    }
    lappend swapped [list $inst_name [[$inst getMaster] getName] $twin]
    replace_cell $inst_name $twin
    incr count
  }
  puts [format "vt swap: round %d, %d endpoints short (worst %.2f ps), %d cells swapped, %d kept for hold" \
    $round [llength $ends] $worst $count $held_hold]
  if {$count == 0} {
    break
  }
}
# Pins over the slew or capacitance limit: the net's driver takes its SLVT
# flavour, whose stronger output mends a small overshoot (eco-16: one wire
# buffer's input at 324.4 ps against 320), where hold allows.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::redirectStringEnd]
set limit_drivers [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set limit_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $name
    }
  } elseif {[string match *VIOLATED* $line]} {
    error "vt swap: unparsed limit report line: $line"
  }
}
dict for {inst_name pin_name} $limit_drivers {
  set inst [$block findInst $inst_name]
  set twin [expr {$inst eq "NULL" ? "" : [slvt_twin [[$inst getMaster] getName]]}]
  if {$twin eq ""} {
    puts "vt swap: limit miss at $pin_name: its driver $inst_name has no SLVT flavour to take"
  } elseif {[cell_hold_slack $inst] < $hold_margin} {
    puts "vt swap: limit miss at $pin_name: its driver $inst_name keeps its flavour for hold"
  } else {
    lappend swapped [list $inst_name [[$inst getMaster] getName] $twin]
    replace_cell $inst_name $twin
    puts "vt swap: limit miss at $pin_name: its driver $inst_name to SLVT"
  }
}

# Hold short of the margin after the detailed route: cells on the path take
# a slower flavour (SLVT to LVT, LVT to RVT) where their setup slack at
# every corner keeps the setup margin's double.
set hold_target [expr {[info exists ::env(VT_HOLD_TARGET)] ? $::env(VT_HOLD_TARGET) : 6.0}]
proc slower_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|TIE|FILLER|TAP|DECAP)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  return [expr {[$::db findMaster $twin] eq "NULL" ? "" : $twin}]
}
set slowed {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_target]
  if {[llength $ends] == 0} {
    puts "vt swap: hold round $round, no endpoint short of $hold_target ps"
    break
  }
  # the paths are read before any cell changes: a change frees them
  set worst [get_property [lindex $ends 0] slack]
  set cells {}
  foreach end $ends {
    foreach inst_name [path_cells $end] {
      if {$inst_name ni $slowed && $inst_name ni $cells} {
        lappend cells $inst_name
      }
    }
  }
  set count 0
  set kept 0
  foreach inst_name $cells {
    set inst [$block findInst $inst_name]
    set twin [slower_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[cell_setup_slack $inst] < 2.0 * $setup_margin} {
      incr kept
      continue
    }
    lappend swapped [list $inst_name [[$inst getMaster] getName] $twin]
    lappend slowed $inst_name
    replace_cell $inst_name $twin
    incr count
  }
  puts [format "vt swap: hold round %d, %d endpoints short (worst %.2f ps), %d cells slowed, %d kept for setup" \
    $round [llength $ends] $worst $count $kept]
  if {$count == 0} {
    break
  }
}

corner_figures "swapped"

# the swapped cells, written for the record
set handle [open $build/${vt_out}_swapped.txt w]
foreach row $swapped {
  puts $handle [join $row " "]
}
close $handle
set flavours_count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] &&
      ![regexp {^(FILLER|TAP)} [[$inst getMaster] getName]]} {
    dict incr flavours_count $flavour
    incr cells
  }
}
puts [format "vt swap: %d cells swapped; SLVT %d of %d cells (%.1f%%)" [llength $swapped] \
  [dict get $flavours_count SL] $cells [expr {100.0 * [dict get $flavours_count SL] / $cells}]]
write_db $build/$vt_out.odb

# timing on a new extraction of the unchanged wires
set stage $vt_out
read_extraction $vt_out
corner_figures "extracted"
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl
report_check_types -max_slew -max_capacitance -violators > $build/${vt_out}_electrical.rpt
dict for {corner worst} $figures {
  if {[lindex $worst 1] < 0.0} {
    error "vt swap: hold missed at $corner after the swap"
  }
}
puts "vt swap: done"
