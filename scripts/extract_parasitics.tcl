# ==========================================================================
# extract_parasitics.tcl
# Open extraction of a final DEF by corner
# ==========================================================================

# These are the hand-off parasitics, and the hand-off SDC takes its clock
# arrivals from them. The router's own extraction reads about 3% more
# capacitance than the open extractor that sign-off runs, which put the
# lane's clock arrival 9 ps late at the slow corner (run 22).
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/flow/common/corners.tcl

set def   [flow_env EXTRACT_DEF ""]
set lefs  [flow_env EXTRACT_LEFS ""]
set stem  [flow_env EXTRACT_STEM ""]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules    $platform/IHP_rcx_patterns.rules
if {$def eq "" || $lefs eq "" || $stem eq ""} {
  error "EXTRACT_DEF, EXTRACT_LEFS and EXTRACT_STEM must be set"
}

# Cut resistances come from the technology LEF.
foreach lef $lefs {
  flow_require_file $lef "LEF"
  read_lef $lef
}
flow_require_file $def "final DEF"
read_def $def

file mkdir [file dirname $stem]
write_corner_spefs $rules $stem {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88}
file delete $stem.nominal.spef
puts "parasitics: [join [lmap corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {format %s.%s.spef [file tail $stem] $corner}] {, }]"
