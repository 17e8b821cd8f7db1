# ============================================================================
# view_limits.tcl : input transition limit on a written timing view
# ============================================================================
# Sourced by write_views.tcl after write_timing_model.

# flc_view_input_limit lib_file limit_ns
# Adds "max_transition" after every "direction : input;" line of the
# Liberty file, in the file's own time unit (1ps or 1ns). Stops with an
# error on a time unit it does not know, on a file with no input pin, or
# on a file that already carries a max_transition, so it never runs twice
# on one view or writes a limit in the wrong unit.
proc flc_view_input_limit { lib_file limit_ns } {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if { ![regexp {time_unit\s*:\s*"1(ps|ns)"\s*;} $text -> unit] } {
    utl::error FLW 1010 "view_limits: $lib_file has no time unit of 1ps or 1ns"
  }
  if { [regexp {max_transition} $text] } {
    utl::error FLW 1011 "view_limits: $lib_file already has a max_transition"
  }
  set limit [expr {$unit eq "ps" ? $limit_ns * 1000.0 : $limit_ns}]
  set limit [string trimright [string trimright [format %.4f $limit] 0] .]
  set count [regsub -all {\n([ \t]*)direction : input;} $text \
               "\n\\1direction : input;\n\\1max_transition : $limit;" text]
  if { $count == 0 } {
    utl::error FLW 1012 "view_limits: $lib_file has no input pin"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 1013 "view_limits: max_transition $limit ($unit) on $count input pins and buses of $lib_file"
}
