source [file dirname [info script]]/setup.tcl
set_thread_count $threads
set mode $::env(VIEW_MODE)
set views $build/views
set work $build/handoff
file mkdir $views $work

set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set name hce_$mode
if {[info exists ::env(VIEW_SDC)]} {
  set source_sdc $::env(VIEW_SDC)
  set name [file rootname [file tail $source_sdc]]
}
set handle [open $source_sdc]
set text [read $handle]
close $handle

# The block's constraints state the port budgets against the mean clock
# arrival at its own registers, and derate its own cells.  Neither means
# anything outside the block, so those paragraphs are left out and the
# budgets are stated against the clock at the port.
set clock_of {}
foreach {- name clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text] {
  dict set clock_of $name $clock
}
set kept {}
foreach paragraph [regexp -all -inline {(?:[^\n]+\n?)+} $text] {
  if {[regexp {set_timing_derate|at_mean_arrival|^source |\nsource } $paragraph]} {
    puts "views: left out of the $mode SDC:\n[string trimright $paragraph]"
    continue
  }
  dict for {name clock} $clock_of {
    set paragraph [string map [list "{*}\$$name" "-clock $clock"] $paragraph]
  }
  if {[regexp {\{\*\}\$\w+} $paragraph found]} {
    error "views: $found in the $mode SDC names no clock"
  }
  lappend kept [string trimright $paragraph]
}

set boundary $work/$name.sdc
set handle [open $boundary w]
puts $handle "# mode $mode at the boundary of $design, written by flow/views_sdc.tcl from [file tail $source_sdc]"
puts $handle ""
puts $handle [join $kept "\n\n"]
close $handle

# the boundary SDC must read on the final netlist without a warning or a finding
read_libraries
read_db $build/final.odb
utl::teeStringBegin
read_sdc $boundary
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages found]} {
  error "views: $mode SDC: $found"
}
set checks {-verbose -no_clock -multiple_clock -loops -generated_clocks -unconstrained_endpoints}
utl::teeStringBegin
check_setup {*}$checks
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  error "views: $mode SDC: check_setup\n$findings"
}

if {[info exists ::env(VIEW_SDC)]} {
  puts "views: $name read without a finding"
} else {
  file copy -force $boundary $views/hce_$mode.sdc
  puts "views: [file size $views/hce_$mode.sdc] bytes in hce_$mode.sdc"
}
