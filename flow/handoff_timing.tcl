# ==============================================================================
# handoff_timing.tcl
# Slack and sample arcs shared by the hand-off checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

proc worst_slack_at {scene side} {
  set worst {}
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Sample arcs
# ------------------------------------------------------------------------------

# A few arcs of each interface, compared between the block and its model
#                     name                kind         port            clock
set sample_arcs {
                      {sample_setup       setup        smp_tdata[0]    core_clk}
                      {sample_hold        hold         smp_tdata[0]    core_clk}
                      {command_setup      setup        cmd_valid       core_clk}
                      {result_output      output       res_tdata[0]    core_clk}
                      {result_valid       output       res_tvalid      core_clk}
                      {ahb_input_setup    setup        haddr[2]        hclk}
                      {ahb_input_hold     hold         haddr[2]        hclk}
                      {ahb_output         output       hrdata[0]       hclk}
                      {result_output_min  output_min   res_tdata[0]    core_clk}
                      {ahb_output_min     output_min   hrdata[0]       hclk}
                      {core_insertion_min insertion    min             core_clk}
                      {core_insertion_max insertion    max             core_clk}
}

# The model counts every arc from the clock edge at the port, without
# uncertainty, derates or port budgets, so the sample is timed alike: the
# port's delay is 0 and the clock has no uncertainty. The figure is then the
# arc itself (ps), with the pin at the far end of the worst path. The model
# has one clock-to-output arc, from the latest path, which the earliest
# (output_min) is set against.
proc sample_arc {kind port clock} {
  set clock_object [get_clocks $clock]
  set_clock_uncertainty 0 $clock_object
  set period [get_property $clock_object period]

  if {$kind eq "insertion"} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    set sinks {}
    foreach line [split $text \n] {
      if {[regexp {network latency (\S+)} $line -> pin]} {
        lappend sinks $pin
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        if {$port eq "min"} {
          return [list $early [lindex $sinks 0]]
        }
        return [list $late [lindex $sinks end]]
      }
    }
    error "no latency of $clock in the clock latency report"
  }

  set worst {}
  if {$kind in {output output_min}} {
    set side [expr {$kind eq "output" ? "max" : "min"}]
    set_output_delay 0 -clock $clock_object [get_ports $port]
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set_input_delay 0 -clock $clock_object [get_ports $port]
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  }
  foreach end $ends {
    if {[get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      if {$kind in {output output_min}} {
        set far [get_full_name [get_property $end startpoint]]
      } else {
        set far [get_full_name [get_property $end endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    error "no $kind path of $port on $clock"
  }
  if {$kind eq "hold"} {
    return [list [expr {-$worst}] $far]
  }
  if {$kind eq "output_min"} {
    return [list $worst $far]
  }
  return [list [expr {$period - $worst}] $far]
}
