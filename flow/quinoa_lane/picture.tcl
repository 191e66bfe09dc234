# ==========================================================================
# picture.tcl
# Picture of the placed lane
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/picture.tcl

set stage 6_dplace
flow_require_file $results/$stage.def "placed lane"
read_kit_lefs $platform $macros
read_def $results/$stage.def
save_layout_picture $results/quinoa_lane_placed.png 800
