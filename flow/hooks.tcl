# Steps that a build adds to the layout stages
# STAGE_EXTRA_TCL may name a script that defines hook_NAME procedures. Each
# stage calls run_hook NAME at its hook points, which does nothing where the
# script defines no such procedure, as in releases 1.0 and 1.1.
if {[info exists ::env(STAGE_EXTRA_TCL)] && $::env(STAGE_EXTRA_TCL) ne ""} {
    source $::env(STAGE_EXTRA_TCL)
}

proc run_hook {name} {
    if {[llength [info procs ::hook_$name]]} {
        puts "hook: $name"
        ::hook_$name
    }
}
