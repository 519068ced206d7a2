# fast corner liberty
set fast_libs {}
foreach flavour $flavours {
  set vt [dict get $flavour_names $flavour]
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# typical corner liberty, for the hold repair on the routed database: the
# memories' typical view meets typical cells there, and route-3's sign-off
# found hold misses at TT (bank write data to the SRAM) with FF met
set typical_libs {}
foreach flavour $flavours {
  set vt [dict get $flavour_names $flavour]
  lappend typical_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}

# slow for setup, fast (and typical where asked) for hold; the memories have
# their typical view in every corner
proc open_stage_corners {stage {corners {slow fast}}} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  set ::stage_corners $corners
  set libs [dict create slow $::slow_libs typical $::typical_libs fast $::fast_libs]
  foreach corner $corners {
    foreach lib [concat [dict get $libs $corner] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build/$stage.odb
}

# Extraction reaches one corner only when two are loaded, so it is written
# out and read back for each, with the platform's cut resistances.
proc read_extraction {name} {
  set_cut_resistance
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::stage_corners {
    read_spef -corner $corner $::build/$name.spef
  }
}

# worst slack in ps of one corner, from the timer's worst path of each group
proc corner_worst {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $min_max path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# The resizer fixes hold with one cell, the buffer of best delay per area in
# the least leaky flavour that is free.  With the kit's delay cells barred by
# the dont-use pattern it took BUFx2 RVT, about 13 ps at FF, for all 7,194
# hold buffers of release 2.0; with the RVT delay cells freed it takes
# HB4xp67 RVT, about 34 ps at FF for 40% more area.
proc repair_hold {margin} {
  set cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_R}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use
}
