# The platform's layer and via resistances, scaled. Estimates made after
# this call use the new values; parasitics already estimated or read from
# SPEF keep theirs until they are estimated again.
proc jtok_wire_resistance {scale} {
  set file [open $::env(SET_RC_TCL)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(.*)$} $line -> kind name resistance rest]} {
      set_layer_rc -$kind $name -resistance [expr {$resistance * $scale}] {*}$rest
    }
  }
  close $file
}
