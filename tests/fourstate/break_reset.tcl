lassign $argv netlist_file register output_file

set file [open $netlist_file]
set text [read $file]
close $file

# flop of the register, under the name synthesis gave it
set pattern [string cat {(?n)^ *\S+ \\} [string map {. \\. [ \\[ ] \\]} $register] {(?:\$\S*)? +\(}]
set starts [regexp -all -inline -indices $pattern $text]
if {[llength $starts] != 1} {
  error "register $register matches [llength $starts] instances in $netlist_file"
}
set start [lindex $starts 0 0]
set end [string first ";" $text $start]
set pin [string first ".D(" $text $start]
if {$pin < 0 || $pin > $end} {
  error "register $register has no D connection"
}

set first [expr {$pin + 3}]
set last [expr {[string first ")" $text $first] - 1}]
set old [string range $text $first $last]
set text [string replace $text $first $last "1'bx"]

set file [open $output_file w]
puts -nonewline $file $text
close $file
puts "[string trim [string range $text $start [expr {[string first ( $text $start] - 1}]]] D moved from $old to 1'bx"
