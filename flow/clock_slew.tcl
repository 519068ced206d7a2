# Clock pin slew at TT by leaf cell: a diagnosis of where clock slew comes
# from, grouped by the master of the cell that drives each clock pin and by
# the number of pins on its net.  It reads a layout (CLOCK_SLEW_DB) and an
# extraction at TT (CLOCK_SLEW_SPEF, for example the sign-off's own), and
# judges nothing: it prints a table into CLOCK_SLEW_REPORT.
source [file dirname [info script]]/setup.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
  set vt [dict get $flavour_names $flavour]
  foreach file [list asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(CLOCK_SLEW_SPEF)

# every clock input of a register, a clock gate or a memory
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getName] ni {CLK clk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver "-"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    set slew [get_property [sta::find_pin [$inst getName]/[$mterm getName]] slew_max]
    lappend rows [list $driver [expr {[llength [$net getITerms]] - 1}] $slew]
  }
}

# by driver and pins on the net: nets, clock pins, pins over 60 ps, mean and worst
set groups {}
foreach row $rows {
  lassign $row driver pins slew
  set bucket [expr {$pins <= 6 ? "1-6" : ($pins <= 12 ? "7-12" : ($pins <= 18 ? "13-18" : "19-24+"))}]
  dict lappend groups "$driver $bucket" $slew
}
set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report [format "%-22s %-7s %7s %7s %8s %8s" driver pins clock_pins over_60 mean_ps worst_ps]
foreach key [lsort [dict keys $groups]] {
  set slews [dict get $groups $key]
  set over [llength [lmap slew $slews {if {$slew > 60.0} {set slew} else continue}]]
  puts $report [format "%-22s %-7s %7d %7d %8.1f %8.1f" {*}$key [llength $slews] $over \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
}
close $report
