# The project's synthesis script runs unchanged inside this one. Its synthesize also writes the operators'
# choices, and follows the base's choices where ECO_LIKE names them, so that a changed netlist keeps the
# base's sums, products and register polarities and its patch to the layout stays small.
rename synthesize project_synthesize

proc synthesize {args} {
  if {$::env(ECO_LIKE) ne ""} {
    lappend args -like $::env(ECO_LIKE)
  }
  project_synthesize {*}$args
  report_choices > $::env(SYNTH_OUT)/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]
