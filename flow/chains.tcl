# ==============================================================================
# chains.tcl  Hand-off chain description from the final database
# ==============================================================================

source [file join [file dirname [info script]] scan.tcl]

set design   $::env(DESIGN_NAME)
set database $::env(EVL_VIEWS_DB)
set views    $::env(EVL_VIEWS_DIR)

if {![file exists $database]} {
  utl::error FLW 935 "No database at $database."
}
read_db $database

# The chains are traced again through the routed netlist, so that hold
# buffers and renamed nets of the later stages are in the description
scan::write_chains $views/$design.chains

# ==============================================================================
# Summary
# ==============================================================================

set stream [open $views/$design.chains]
set text [read $stream]
close $stream

set rows {}
set element_count 0
set lockup_count 0
foreach line [split $text \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain    { set row [dict create chain [lindex $fields 1] lockups 0] }
    scan_in  { dict set row in [lindex $fields 1] }
    scan_out { dict set row out [lindex $fields 1] }
    length   { dict set row length [lindex $fields 1] }
    parity   { dict set row parity [lindex $fields 1] }
    lockup   { dict incr row lockups }
    end {
      lappend rows $row
      incr element_count [dict get $row length]
      incr lockup_count [dict get $row lockups]
    }
  }
}

# The summary goes under the header comment, where the parsers skip it
set summary [list "#" [format "# %-6s %-14s %-14s %7s %8s %7s" chain scan_in scan_out length lockups parity]]
foreach row $rows {
  lappend summary [format "# %-6s %-14s %-14s %7d %8d %7d" {*}[lmap key {chain in out length lockups parity} {
    dict get $row $key
  }]]
}
lappend summary [format "# %-36s %7d %8d" total $element_count $lockup_count]

set lines [split $text \n]
set header_end [lsearch -not -regexp $lines {^#}]
set stream [open $views/$design.chains w]
puts -nonewline $stream [join [concat [lrange $lines 0 $header_end-1] $summary [lrange $lines $header_end end]] \n]
close $stream

puts "chains: [llength $rows] chains, $element_count scan elements, $lockup_count lockup latches"
