# ==========================================================================
# sizing.tcl
# Cell area of a netlist and its growth in the flow
# ==========================================================================

# The core is sized for the netlist's cell area plus what the later steps
# add, per flop and per um2 of logic:
#
#   scan              each flop becomes its scan twin, exactly as the
#                     flop map gives it (about 14.5 um2 a flop)
#   clock tree        a buffer of clock_buffer_master for every 8 sinks,
#                     the fanout limit of the library, and a fifth more
#                     for the upper levels (about 3.5 um2 a flop)
#   scan_en tree      a buffer of scan_buffer_master for every 8 flops
#                     (about 1.8 um2 a flop)
#   hold repair       a cell of hold_buffer_master on a quarter of the
#                     flops, mostly short shift paths and SRAM inputs
#                     (about 4.1 um2 a flop)
#   setup and slew    8% of the logic area after scan for sizing and
#                     buffering
#
# With a sixth of the cells flops this is about 16% over the scanned
# logic, within the 15 to 20% that tree and repair took on this kit.
set clock_buffer_master   sg13g2_buf_8
set clock_fanout          8
set clock_upper_levels    1.2
set scan_buffer_master    sg13g2_buf_4
set hold_buffer_master    sg13g2_dlygate4sd3_1
set hold_flop_share       0.25
set repair_growth         0.08

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Areas in um2 of the loaded netlist: cells, macros, flops and each term
# of growth, and the cell area planned for the routed block.
proc planned_area {flop_map} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set cells  0.0
  set macros 0.0
  set flops  0
  set scan   0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    set name [$master getName]
    if {[dict exists $flop_map $name]} {
      set twin [$db findMaster [dict get $flop_map $name]]
      set scan [expr {$scan + [master_area $twin] - $area}]
      incr flops
    }
  }

  set clock_buffer [master_area [$db findMaster $::clock_buffer_master]]
  set scan_buffer  [master_area [$db findMaster $::scan_buffer_master]]
  set hold_buffer  [master_area [$db findMaster $::hold_buffer_master]]

  set tree   [expr {$flops / double($::clock_fanout) * $::clock_upper_levels * $clock_buffer}]
  set enable [expr {$flops / double($::clock_fanout) * $scan_buffer}]
  set hold   [expr {$flops * $::hold_flop_share * $hold_buffer}]
  set repair [expr {($cells + $scan) * $::repair_growth}]
  set final  [expr {$cells + $scan + $tree + $enable + $hold + $repair}]

  puts [format "cells           %12.0f um2 in the netlist, %d flops" $cells $flops]
  puts [format "scan            %12.0f um2" $scan]
  puts [format "clock tree      %12.0f um2" $tree]
  puts [format "scan_en tree    %12.0f um2" $enable]
  puts [format "hold repair     %12.0f um2" $hold]
  puts [format "setup repair    %12.0f um2" $repair]
  puts [format "growth          %12.1f %% over the netlist's cells, %.1f %% over the scanned logic" \
    [expr {100.0 * ($final - $cells) / $cells}] \
    [expr {100.0 * ($final - $cells - $scan) / ($cells + $scan)}]]
  puts [format "macros          %12.0f um2" $macros]

  return [dict create cells $cells macros $macros flops $flops final $final]
}
