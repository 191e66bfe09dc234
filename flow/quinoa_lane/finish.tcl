# ==========================================================================
# finish.tcl
# Lane filler, supplies and final database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/spares.tcl
source $flow_dir/common/routes.tcl
source $flow_dir/common/decap.tcl
source $flow_dir/common/trees.tcl
source $flow_dir/common/buffer_tree.tcl
source $flow_dir/common/antennas.tcl

flow_require_file $results/9_eco.odb "database of stage 9_eco"
read_db $results/9_eco.odb

# --------------------------------------------------------------------------
# Filler
# --------------------------------------------------------------------------

# Decap took every gap of four sites or more before routing, so only
# plain filler goes in here, which keeps the kit's Metal1 rules clean.
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $filler_masters
global_connect
check_placement

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName] match kind]} {
    dict incr counts $kind
  }
}
puts [format "filler          %d fill and %d decap cells" [dict get $counts fill] [dict get $counts decap]]

# --------------------------------------------------------------------------
# Checks and save
# --------------------------------------------------------------------------

check_macros
check_supplies [list $power_net $ground_net]
report_cell_utilization 10_finish
report_spares $spare_prefix 10_finish
report_tree_sizes 10_finish {reset_tree_ scan_en_tree_}

set markers [count_route_markers $results/reports/10_finish.check.rpt]
puts "router 10_finish: $markers violations"

# Antenna ratios of the finished layout against the route stage's margin
set within [report_antenna_margin 10_finish $results/reports/10_finish.antenna_margin.rpt $routed_antenna_margin]
if {[llength $within] > 0} {
  flow_fail "gate pins within $routed_antenna_margin % of their antenna limits" $within
}

save_stage $results 10_finish
write_spare_map $spare_prefix $results/$design.spares.txt
puts "spare map: $results/$design.spares.txt"
