proc slew_violators {} {
  # report order, worst first
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]
        && [lsearch -exact $pins $name] < 0} {
      lappend pins $name
    }
  }
  return $pins
}
