# Constraints written without reference pins
#
# The port budgets count from a reference register that the project's constraints choose when they are
# read (at_mean_arrival). A stage that loads a written SDC with one reference register and then reads the
# project's constraints again sets every port's input delay a second time with another reference register.
# The global-route stage crashed in its first timing update after such a second read (run 033, signal 11 in
# sta::ArrivalVisitor::enqueueRefPinInputDelays), and a session that loaded the global-route stage's
# 5_1_grt.sdc with its 3,004 reference pins, routed and read the constraints again stopped in the same
# procedure with ORD-2018, 'Pin is not ITerm or BTerm or modITerm' (run 035); the tree stage, whose loaded
# SDC has no reference pin, reads them again without harm. strip_reference_pins writes a stage's SDC as write_sdc gives it, less each
# '-reference_pin [get_pins {...}]', so the next stage reads the budgets once with a reference register.
# A stage that loads such a file must read the project's constraints before it times anything.

proc strip_reference_pins { sdc_file } {
  set handle [open $sdc_file r]
  set text [read $handle]
  close $handle
  set count [regsub -all {[ \t]+-reference_pin[ \t]+\[get_pins[ \t]+\{[^\}]*\}\]} $text {} text]
  if { [string first "-reference_pin" $text] >= 0 } {
    error "strip_reference_pins: $sdc_file has a -reference_pin in a form that this procedure does not read"
  }
  set header "# Reference pins taken out ($count) by flow/common/strip_reference.tcl: the next stage reads the\n# project's constraints again before it times anything.\n"
  set handle [open $sdc_file w]
  puts -nonewline $handle "$header$text"
  close $handle
  return $count
}

# Make the stage's orfs_write_sdc strip the reference pins of the file named file_name (its tail).
# Each stage that calls this writes its SDC so; a stage that loads such a file reads the project's
# constraints again before it times anything (the global-route stage in flow/quena_pfe/pre_grt.tcl,
# the final report in flow/quena_pfe/pre_final_report.tcl).
proc strip_reference_on_write { file_name } {
  lappend ::strip_reference_files $file_name
  if { [info commands orfs_write_sdc_stock] eq "" } {
    rename orfs_write_sdc orfs_write_sdc_stock
    proc orfs_write_sdc { output_file } {
      orfs_write_sdc_stock $output_file
      if { [lsearch -exact $::strip_reference_files [file tail $output_file]] >= 0
           && [file exists $output_file] } {
        puts "[file tail $output_file]: [strip_reference_pins $output_file] reference pins taken out"
      }
    }
  }
}

# Standalone: tclsh strip_reference.tcl FILE.sdc
if { [info exists ::argv0] && [file tail $::argv0] eq "strip_reference.tcl" } {
  puts "[strip_reference_pins [lindex $::argv 0]] reference pins taken out of [lindex $::argv 0]"
}
