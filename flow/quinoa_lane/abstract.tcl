# ==========================================================================
# abstract.tcl
# Lane abstract for the top's floorplan
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_env ABSTRACT_STAGE 6_dplace]
open_stage $results $stage $platform $corner $macros $macro_libs $constraints
write_abstract_lef $results/$design.lef
