# ==========================================================================
# picture.tcl
# Picture of the placed or routed lane
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/picture.tcl

# The placed stage by default, or the finished one
set stage [flow_env PICTURE_STAGE 6_dplace]
set names {6_dplace placed 10_finish routed}
if {![dict exists $names $stage]} {
  error "no picture of stage $stage, expected one of [dict keys $names]"
}
flow_require_file $results/$stage.def "lane of stage $stage"
read_kit_lefs $platform $macros
read_def $results/$stage.def
save_layout_picture $results/quinoa_lane_[dict get $names $stage].png 800
