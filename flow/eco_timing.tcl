# ==============================================================================
# eco_timing.tcl  Extracted timing at both corners for the ECO stage
# ==============================================================================

# The rules hold one process corner, so both corners read the same SPEF. Its port
# budgets need the built tree and the extracted clock wires, and its set_load
# is timed right only once the SPEF is read again. Extraction drops the
# router's patches from the wires, so a session that extracts writes its
# database before it (eco_route.tcl) or writes none (eco_extract.tcl).
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(EVL_ECO_SDC)
  set_propagated_clock [all_clocks]

  # scan_en is held at 0 in the functional mode, while scan_capture.sdc times
  # its hold into the scan enables, which the split of slow nets changes.
  # It is freed here with that mode's minimum delay, and only a minimum, as
  # the capture mode leaves over 5 ns of setup slack on these paths.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Slack in ps, and pins over their slew or capacitance limit, at each corner
proc measure {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {name side} {setup max hold min} {
      dict set figures $corner ${name}_wns [sta::worst_slack -corner $corner -$side]
      dict set figures $corner ${name}_tns [sta::total_negative_slack -corner $corner -$side]
    }
    foreach {name check} {slew -max_slew cap -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes $corner
      dict set figures $corner $name [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
  }
  return $figures
}

proc figure_line {label corner figures} {
  set f [dict get $figures $corner]
  return [format "%-7s %-5s %9.1f %9.1f %9.1f %9.1f %6d %6d" $label $corner \
    [dict get $f setup_wns] [dict get $f setup_tns] [dict get $f hold_wns] \
    [dict get $f hold_tns] [dict get $f slew] [dict get $f cap]]
}

proc figure_header {} {
  return [format "%-7s %-5s %9s %9s %9s %9s %6s %6s" stage corner \
    "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap]
}
