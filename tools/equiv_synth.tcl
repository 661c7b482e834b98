# The flow's synthesis script runs unchanged, and only synthesize gains
# -stages. The stages guide the equivalence checker and leave the netlist as
# it is, which the caller confirms byte for byte against the flow's netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(STAGES_DIR) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
