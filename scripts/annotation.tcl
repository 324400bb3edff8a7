# Drivers that the loaded parasitics leave out, from the timer's annotation report, as
# a list of the counts by kind and the listed names. The caller's fail ends the run
# when the report gives no count of either kind.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts {}
  set names {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      continue
    }
    set name [string trim $line]
    if {$name ne ""} { lappend names $name }
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} { fail "the annotation report gives no count of $kind drivers" }
  }
  return [list $counts $names]
}
