# ==========================================================================
# clock_arrival.tcl
# Sign-off's mean clock arrival helper, found through PATH
# ==========================================================================

# The helper lies in the folder above the sign-off command's own. A reader
# that can't follow links (synthesis) is given that folder in SIGNOFF_HOME.
if {[info exists ::env(SIGNOFF_HOME)] && $::env(SIGNOFF_HOME) ne ""} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_home ""
    foreach folder [split $::env(PATH) :] {
        set command [file join $folder signoff]
        if {![file executable $command]} {
            continue
        }
        if {![catch {file readlink $command} target]} {
            set command [file join $folder $target]
        }
        set signoff_home [file dirname [file dirname [file normalize $command]]]
        break
    }
}

if {$signoff_home eq "" || ![file exists [file join $signoff_home sdc.tcl]]} {
    error "clock arrival helper not found: no sign-off command on PATH"
}
source [file join $signoff_home sdc.tcl]
