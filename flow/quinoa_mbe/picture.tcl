# ==========================================================================
# picture.tcl
# Picture of the placed top
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/picture.tcl

set stage 6_dplace
flow_require_file $results/$stage.def "placed top"
read_kit_lefs $platform {}
read_lef $lane_lef
read_def $results/$stage.def
save_layout_picture $results/quinoa_mbe_placed.png 1200
