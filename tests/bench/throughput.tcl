#!/usr/bin/env tclsh
# usage: tclsh tests/bench/throughput.tcl DIR TABLE NUM_DICT...
# reads DIR/dictN/workload.log, all_miss.log and reserve_close.log, writes TABLE

set dir [lindex $argv 0]
set table_file [lindex $argv 1]
set dicts [lrange $argv 2 end]
set runs {workload all_miss reserve_close}
set figures {mrecords_per_s ingress_stall_cycles flush_latency_cycles}
set errors {}

proc fail {text} {
  global errors
  lappend errors $text
}

if {[llength $dicts] == 0} {
  fail "no NUM_DICT value given"
}

# figures of every run
foreach n $dicts {
  foreach run $runs {
    set log $dir/dict$n/$run.log
    foreach figure $figures {
      set value($n,$run,$figure) missing
    }
    if {![file exists $log]} {
      fail "NUM_DICT $n test=$run: no log $log"
      continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle

    set result ""
    set read_dict ""
    foreach line [split $text "\n"] {
      if {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
        set result $word
      }
      regexp {^edge [0-9]+: NUM_DICT ([0-9]+)$} $line -> read_dict
      if {![string match "FIGURE *" $line]} {
        continue
      }
      if {![regexp {^FIGURE ([a-z_]+) ([0-9]+(\.[0-9]+)?)$} $line -> name number]} {
        fail "NUM_DICT $n test=$run: unparsed line '$line'"
        continue
      }
      if {[lsearch -exact $figures $name] < 0} {
        continue
      }
      if {$value($n,$run,$name) ne "missing"} {
        fail "NUM_DICT $n test=$run: $name printed twice"
      }
      set value($n,$run,$name) $number
    }
    if {$result ne "PASS" || [regexp -line {^BENCH FAIL} $text]} {
      fail "NUM_DICT $n test=$run: the run did not end with BENCH PASS"
    }
    if {$read_dict ne $n} {
      fail "NUM_DICT $n test=$run: the bench read NUM_DICT '$read_dict' from CONFIG"
    }
    foreach figure $figures {
      if {$value($n,$run,$figure) eq "missing"} {
        fail "NUM_DICT $n test=$run: FIGURE $figure missing"
      }
    }
  }
}

# one record every two cycles at every NUM_DICT, with no stall and the fixed read latency
set rates {}
foreach n $dicts {
  foreach run $runs {
    set rate $value($n,$run,mrecords_per_s)
    set stalls $value($n,$run,ingress_stall_cycles)
    set latency $value($n,$run,flush_latency_cycles)
    if {$rate ne "missing"} {
      lappend rates $rate
      if {$rate < 500.0} {
        fail "NUM_DICT $n test=$run: $rate M records/s, below 500"
      }
    }
    if {$stalls ne "missing" && $stalls != 0} {
      fail "NUM_DICT $n test=$run: $stalls ingress stall cycles"
    }
    if {$latency ne "missing" && $latency > 5} {
      fail "NUM_DICT $n test=$run: flush read latency $latency cycles, above 5"
    }
  }
}
if {[llength [lsort -unique -real $rates]] > 1} {
  fail "throughput differs across NUM_DICT: [join [lsort -unique -real $rates] {, }] M records/s"
}

# table
set lines {}
lappend lines ".. list-table:: Sustained workload, all-miss and reserve close runs by NUM_DICT (written by make throughput)"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - NUM_DICT"
lappend lines "     - Run"
foreach figure $figures {
  lappend lines "     - $figure"
}
foreach n $dicts {
  foreach run $runs {
    lappend lines "   * - $n"
    lappend lines "     - ``test=$run``"
    foreach figure $figures {
      lappend lines "     - $value($n,$run,$figure)"
    }
  }
}
set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts ""

foreach text $errors {
  puts "THROUGHPUT FAIL $text"
}
if {[llength $errors] > 0} {
  exit 1
}
puts "THROUGHPUT PASS [llength $dicts] NUM_DICT values, [lindex $rates 0] M records/s in every run"
