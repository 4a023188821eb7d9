# ==========================================================================
# check_bad_lef.tcl
# Abstract checks of abstract.tcl run on a damaged LEF
# ==========================================================================

# abstract.tcl writes the abstract and checks it in one session. Its writer
# is replaced here by a copy of BAD_LEF, so that the checks read that file.
proc write_abstract_lef {args} {
    file copy -force $::env(BAD_LEF) [lindex $args end]
}

source flow/scripts/views/abstract.tcl
