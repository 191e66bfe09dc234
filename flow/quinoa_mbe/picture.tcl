# ==========================================================================
# picture.tcl
# Picture of the placed or routed top
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/picture.tcl

# The placed stage by default, or the finished one
set stage [flow_env PICTURE_STAGE 6_dplace]
set names {6_dplace placed 10_finish routed}
if {![dict exists $names $stage]} {
  error "no picture of stage $stage, expected one of [dict keys $names]"
}
flow_require_file $results/$stage.def "top of stage $stage"
read_kit_lefs $platform {}
read_lef $lane_lef
read_def $results/$stage.def
save_layout_picture $results/quinoa_mbe_[dict get $names $stage].png 1200
