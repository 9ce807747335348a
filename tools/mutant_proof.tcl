# the project's synthesis, with memory models of up to MUTANT_MEMORY_BITS built from registers
if {[info exists ::env(MUTANT_MEMORY_BITS)] && $::env(MUTANT_MEMORY_BITS) ne ""} {
  set_memory_limit $::env(MUTANT_MEMORY_BITS)
}
source [file join [file dirname [info script]] synth.tcl]
