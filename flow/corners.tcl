# ==============================================================================
# corners.tcl
# Slow and fast corner views after placement
# ==============================================================================

proc corner_libs {corner} {
  global lib_dir vt_names cell_groups
  set libs {}
  foreach vt $vt_names {
    foreach group $cell_groups {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
  }
  return $libs
}

proc read_corner_stage {name} {
  global flow_dir tech_lef cell_lefs macro_lefs macro_libs slow_corner fast_corner corner_scenes
  suppress_message STA 1212
  define_corners {*}$corner_scenes
  foreach scene $corner_scenes corner [list $slow_corner $fast_corner] {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $scene $lib
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $flow_dir/$name.odb
}

# Setup and hold at each corner, and the timing report of the stage
proc report_corner_timing {name} {
  global report_dir corner_scenes
  report_stage_timing $name
  set file $report_dir/$name.timing.rpt
  foreach scene $corner_scenes {
    puts "$name: $scene"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
    report_checks -scenes $scene -path_delay max -format slack_only >> $file
    report_checks -scenes $scene -path_delay min -format slack_only >> $file
  }
}

# Scan shift paths are timed for hold here, with scan_en free, but their setup
# is judged only in the shift mode at its 10 ns period, because the functional
# mode holds scan_en at 0. Repair after the hold buffers would otherwise chase
# shift paths against the 1.1 ns core clock.
proc relax_scan_setup {} {
  set scan_inputs [get_pins -quiet -of_objects [all_registers] -filter "name == SI"]
  set_false_path -setup -to $scan_inputs
}

# Extracts the stage's wires into its SPEF and reads it at each corner. An old
# file is removed first, because write_spef only warns when nothing was
# extracted and the old one would then be read.
proc read_extracted {name} {
  global flow_dir rcx_rules corner_scenes
  set spef $flow_dir/$name.spef
  file delete -force $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach scene $corner_scenes {
    read_spef -corner $scene $spef
  }
}
