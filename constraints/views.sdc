# ==============================================================================
# views.sdc  Functional mode for the block's timing models
# ==============================================================================

# The timing models take func.sdc whole except for set_driving_cell and the
# port delays. write_timing_model counts a port's driving cell into the arcs
# from that port, the clock port's too, and the top then adds its own driver
# again. Left in, it delays the block's clock tree and outputs by the
# driver's delay a second time, which the top reads as hold margin.
#
# write_timing_model sets the port delays aside in any case. model_arcs.tcl
# gives the inputs plain delays from the clock edge instead, which the
# sign-off procedures that func.sdc sources refuse over a delay with a
# reference pin.

set func_sdc [file join [file dirname [file normalize [info script]]] func.sdc]
set stream [open $func_sdc]
set func_text [read $stream]
close $stream

# The top's driver is kept apart for model_arcs.tcl, which measures the
# input arcs with the slew that it gives each input.
if {![regexp -line {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s} $func_text -> driver_cell driver_pin]} {
  error "views.sdc: no set_driving_cell -lib_cell CELL -pin PIN line in $func_sdc"
}
set ::views_input_driver [list $driver_cell $driver_pin]
set dropped [regsub -all -line {^set_driving_cell\s.*$} $func_text {} func_text]
if {$dropped != 1 || [string match *set_driving_cell* $func_text]} {
  error "views.sdc: $func_sdc has $dropped whole set_driving_cell lines, one expected"
}
set delays [regsub -all -line {^set_(input|output)_delay\s.*$} $func_text {} func_text]
if {$delays == 0 || [regexp {set_(input|output)_delay} $func_text]} {
  error "views.sdc: $func_sdc has $delays whole port delay lines, and others split over lines"
}
eval $func_text
