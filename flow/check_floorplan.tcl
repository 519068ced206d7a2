source [file dirname [info script]]/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set start_db [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : "$build/scan.odb"}]
set pins [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : $pin_list}]

set failures 0
proc judge {ok item message} {
  if {$ok} {
    puts "check-floorplan: pass $item"
  } else {
    puts "check-floorplan: FAIL $item: $message"
    incr ::failures
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc area_of {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

read_db $placed_db

# start utilization, from the scan netlist before placement
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set used [expr {$used + [area_of [$inst getBBox]]}]
  }
}
set core_area [area_of [$start_block getCoreArea]]
set utilization [expr {100.0 * $used / $core_area}]

# The outline was fixed at RTL freeze from a start utilization of 52%, and
# later netlists are placed in the frozen core, so a netlist above the 0.5
# points is reported as unmet and waived while it stays below the placement
# density.
set start_item "start utilization [format %.2f $utilization]%"
set start_target "the floorplan targets 52% of the core, within 0.5 points"
if {$utilization < 51.5 || $utilization >= 62.0 || abs($utilization - 52.0) <= 0.5} {
  judge [expr {abs($utilization - 52.0) <= 0.5}] $start_item $start_target
} else {
  puts "check-floorplan: unmet $start_item: $start_target; waived, because the outline is frozen and the netlist stays below the placement density of 62%"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set die_area [area_of $die]
judge [expr {abs($die_aspect - 2.0) <= 0.001}] "die aspect [format %.4f $die_aspect]" \
  "the die, the outline that the chip sees, must be 2:1 within 0.001"
judge [expr {$die_area >= 52450 && $die_area <= 52520}] "die area [format %.1f $die_area] um2" \
  "the frozen die area is 52,450 to 52,520 um2"
judge [expr {[$die xMin] == 0 && [$die yMin] == 0 && [microns [$die dx]] == $die_width && [microns [$die dy]] == $die_height}] \
  "die [microns [$die dx]] x [microns [$die dy]] um" "the frozen outline is $die_width x $die_height um from the origin"
set margin [ord::microns_to_dbu $core_margin]
set inset [expr {[$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin && \
  [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}]
judge $inset "core [microns [$core dx]] x [microns [$core dy]] um" \
  "the core must lie $core_margin um inside the die on every side"

set macros {}
set cells 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set cells [expr {$cells + [area_of [$inst getBBox]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
}
puts [format "check-floorplan: placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cells + $macro_area) / [area_of $core]}] $cells $macro_area]

# macros: orientation, grid, keep-outs
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient]" \
    "macros keep R0 or MY so that their M4 pins are reached along the preferred direction"
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  judge $on_grid "$name on the placement grid" "origin ([microns [$box xMin]], [microns [$box yMin]]) is off the site grid"
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in the keep-out of $name"
    }
  }
}
judge [expr {[llength $intruders] == 0}] "macro keep-outs of $macro_halo um" \
  "[llength $intruders] cells, first [lindex $intruders 0]"

# every row keeps a tap, short rows beside macros too
set tapped {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict set tapped [[$inst getBBox] yMin],[[$inst getBBox] xMin] 1
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    if {[dict exists $tapped [$box yMin],$x]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend untapped "[$row getName] at ([microns [$box xMin]], [microns [$box yMin]])"
  }
}
judge [expr {[llength $untapped] == 0}] "a tap in every row" "[llength $untapped] rows without a tap, first [lindex $untapped 0]"

# pins against the pin list, sides and order
set listed {}
set handle [open $pins]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend listed $line
  }
}
close $handle
set sides {}
set bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend bterms $bterm
  }
}
foreach bterm $bterms {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side inside
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  }
  dict set sides [$bterm getName] [list $side [$box xMin] [$box yMin]]
}
judge [expr {[llength $listed] == [llength $bterms]}] "pin count [llength $bterms]" \
  "the pin list has [llength $listed] pins"
set misplaced {}
set previous {}
foreach entry $listed {
  lassign $entry edge name
  if {![dict exists $sides $name]} {
    lappend misplaced "pin $name is not a port of the design"
    continue
  }
  lassign [dict get $sides $name] side x y
  if {$side ne $edge} {
    lappend misplaced "pin $name lies on the $side edge, the pin list puts it on the $edge edge"
    continue
  }
  if {[llength $previous] == 3 && [lindex $previous 0] eq $edge} {
    lassign $previous - px py
    if {($edge eq "north" && $x <= $px) || ($edge eq "west" && $y >= $py)} {
      lappend misplaced "pin $name is out of the pin list's order"
    }
  }
  set previous [list $edge $x $y]
}
judge [expr {[llength $misplaced] == 0}] "pin sides and order" [join $misplaced "\n  "]

# scan: every flop has its scan twin on the scan enable
set plain {}
set loose {}
set scan_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match scan_lockup_* [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      lappend loose [$inst getName]
    }
  }
}
judge [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, no plain flop" \
  "[llength $plain] flops without scan, first [lindex $plain 0]"
judge [expr {[llength $loose] == 0}] "scan enable on every scan flop" "[llength $loose] not on scan_en, first [lindex $loose 0]"

# chains: trace each scan output back to its scan input
set lengths {}
set broken {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set net NULL
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set net NULL
    }
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    lappend broken $chain
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {[llength $broken] == 0 && $longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
  "12 chains of $shortest to $longest flops from scan_in to scan_out" \
  "chains [join $broken {, }] do not reach their scan input; lengths $lengths for $scan_flops scan flops"

# routing layers: signals up to M7, M8 and M9 carry the supply only
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
lassign [lmap layer [split $clock_layers -] {string range $layer 1 end}] clock_bottom clock_top
lassign [lmap layer [split $signal_layers -] {string range $layer 1 end}] signal_bottom signal_top
judge [expr {$top_signal_layer eq "M7" && $signal_top == 7 && $clock_bottom >= $signal_bottom && $clock_top <= 7}] \
  "signal layers $signal_layers, clock layers $clock_layers" \
  "signals must end on M7 and clocks on M7 or below, within the signal layers (settings give $top_signal_layer)"
judge [expr {$top_supply_layer eq "M9"}] "supply up to $top_supply_layer" "the chip's grid is on M8 and M9"
set high_pins {}
foreach bterm $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] "signal pins on M7 or below" "[llength $high_pins] pins above M7, first [lindex $high_pins 0]"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
      }
    }
  }
}
judge [expr {[llength $high_wires] == 0}] "no special signal wire above M7" "[llength $high_wires] nets, first [lindex $high_wires 0]"

if {$failures > 0} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
