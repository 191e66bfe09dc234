# ==========================================================================
# check_extraction.tcl
# Parasitic extraction set-up against the technology LEF
# ==========================================================================

# The flow estimates wire parasitics from the project's layer RC file, and
# sign-off extracts them with the platform's extraction rules. Both are
# held to the kit's technology LEF here: layer mapping, stack order, units
# and values, as set out in *Process files and extraction technology file
# preparation*, chapter 4, parts 2, 4 and 6, and *Process technology files
# and rules explained*, chapter 4, parts 2 and 4.

set check_script [file normalize [info script]]
set root [file dirname [file dirname $check_script]]
source $root/flow/quinoa_lane/setup.tcl
source $root/scripts/check_common.tcl

package require md5

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Resistance may differ from the LEF's nominal sheet resistance by process
# corner and temperature. The LEF's capacitance is that of a lone wire to
# the substrate, and a Metal2 wire between two neighbours at minimum
# spacing has about 2.7 times as much in the extraction rules.
set resistance_factor   2.0
set capacitance_factor  3.0

# Test wires are long and far apart, so that each is a lone wire over the
# substrate, as the LEF's values describe.
set wire_length         100.0
set wire_pitch          50.0

# The platform is the flow's own, so the files are the ones it reads.
# CHECK_RC_FILE puts another layer RC file in place of the flow's, which
# is how the check is seen to fail on a bad one.
set kit_lef    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set flow_lef   $platform/lef/sg13g2_tech.lef
set flow_rc    $root/flow/common/layer_rc.tcl
set rc_file    [file normalize [flow_env CHECK_RC_FILE $flow_rc]]
set liberty    $platform/lib/sg13g2_stdcell_$corner.lib
set work       [flow_env CHECK_WORK build/checks/extraction]

file mkdir $work

# ==========================================================================
# Sources
# ==========================================================================

# Every RC setting that the flow scripts make must come from the files
# checked here: the layer RC file, and the extraction rules files that
# the flow and sign-off name. A script that still loads the platform's
# setRC.tcl is a fault, since its values fail the rules below.
set rc_sources  0
set flow_rules  {}
if {$rc_file ne $flow_rc} {
  puts "note sources: [file tail $rc_file] is checked in place of the flow's [file tail $flow_rc]"
}
foreach script [lsort [glob $root/flow/*/*.tcl $root/scripts/*.tcl]] {
  if {[file normalize $script] in [list $flow_rc $rc_file $check_script]} {
    continue
  }
  set file [open $script]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {[string index $line 0] eq "#"} {
      continue
    }
    set place "[file tail [file dirname $script]]/[file tail $script]:$number"
    if {[regexp {^source\s+\$(::)?\w+(/flow)?/common/layer_rc\.tcl$} $line]} {
      incr rc_sources
    } elseif {[string first setRC $line] >= 0} {
      fault sources "$place loads the platform's setRC.tcl, not [file tail $flow_rc]: $line"
    } elseif {[regexp {layer_rc\.tcl|set_layer_rc|set_wire_rc} $line]} {
      fault sources "$place sets layer RC outside the checked file: $line"
    }
    foreach path [regexp -all -inline {[^\s\[\]\{\}"]+\.rules} $line] {
      set path [string map [list {$platform} $platform] $path]
      if {[string first {$} $path] >= 0} {
        fault sources "$place names extraction rules that the check cannot resolve: $path"
      } else {
        lappend flow_rules $path
      }
    }
  }
  close $file
}
set flow_rules [lsort -unique $flow_rules]
if {$rc_sources == 0} {
  fault sources "no flow script loads flow/common/[file tail $flow_rc]"
}
set loading "$rc_sources flow scripts load [file tail $flow_rc]"
if {[string match "*sources: *" $faults]} {
  puts "note sources: $loading"
} elseif {[llength $flow_rules] == 0} {
  pass sources "$loading, and the flow names no extraction rules"
} else {
  pass sources "$loading, the flow extracts with [join [lmap path $flow_rules {file tail $path}] {, }]"
}

# Sign-off extracts with the rules that the platform names.
set config [open $platform/config.mk]
set text [read $config]
close $config
set signoff_rules {}
if {[regexp -line {^\s*export\s+RCX_RULES\s*\??=\s*(\S+)} $text match path]} {
  set signoff_rules [string map [list {$(PLATFORM_DIR)} $platform] $path]
} else {
  fault sources "the platform names no extraction rules"
}
set rules_files [lsort -unique [concat $flow_rules $signoff_rules]]

set inputs [concat [list $kit_lef $flow_lef] [lsort -unique [list $flow_rc $rc_file]] [list $liberty] $rules_files]
foreach input $inputs {
  flow_require_file $input "extraction set-up file"
}

# Versions of the inputs, as read
foreach input $inputs {
  puts [format "file %s  %s" [string tolower [md5::md5 -hex -file $input]] $input]
}

# ==========================================================================
# Technology LEF
# ==========================================================================

# Layers in stack order, each a dict of its name, type and the fields that
# bear on parasitics. Units default to the LEF's own (picofarads, ohms).
proc read_lef_stack {path} {
  set file [open $path]
  set layers {}
  set units [dict create database {} capacitance PICOFARADS resistance OHMS]
  set layer {}
  set in_units 0
  while {[gets $file line] >= 0} {
    regsub {#.*} $line {} line
    set line [string trim $line]
    if {$line eq "UNITS"} {
      set in_units 1
    } elseif {$in_units && $line eq "END UNITS"} {
      set in_units 0
    } elseif {$in_units && [regexp {^DATABASE\s+MICRONS\s+(\d+)} $line match value]} {
      dict set units database $value
    } elseif {$in_units && [regexp {^CAPACITANCE\s+(\S+)\s+(\S+)} $line match unit value]} {
      dict set units capacitance $unit
    } elseif {$in_units && [regexp {^RESISTANCE\s+(\S+)\s+(\S+)} $line match unit value]} {
      dict set units resistance $unit
    } elseif {[regexp {^LAYER\s+(\S+)$} $line match name]} {
      set layer [dict create name $name]
    } elseif {$layer ne "" && $line eq "END [dict get $layer name]"} {
      lappend layers $layer
      set layer {}
    } elseif {$layer ne ""} {
      foreach {pattern key} {
        {^TYPE\s+(\S+)\s*;}                     type
        {^DIRECTION\s+(\S+)\s*;}                direction
        {^WIDTH\s+([0-9.eE+-]+)\s*;}            width
        {^THICKNESS\s+([0-9.eE+-]+)\s*;}        thickness
        {^HEIGHT\s+([0-9.eE+-]+)\s*;}           height
        {^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)}  sheet
        {^RESISTANCE\s+([0-9.eE+-]+)\s*;}       cut
        {^CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} area
        {^EDGECAPACITANCE\s+([0-9.eE+-]+)}      edge
      } {
        if {[regexp $pattern $line match value]} {
          dict set layer $key $value
        }
      }
    }
  }
  close $file
  return [list $units $layers]
}

proc layers_of_type {layers type} {
  set names {}
  foreach layer $layers {
    if {[dict exists $layer type] && [dict get $layer type] eq $type} {
      lappend names [dict get $layer name]
    }
  }
  return $names
}

proc layer_field {layers name key} {
  foreach layer $layers {
    if {[dict get $layer name] eq $name && [dict exists $layer $key]} {
      return [dict get $layer $key]
    }
  }
  return {}
}

lassign [read_lef_stack $kit_lef]  kit_units  kit_layers
lassign [read_lef_stack $flow_lef] flow_units flow_layers

set routing [layers_of_type $kit_layers ROUTING]
if {[llength $routing] == 0} {
  fault lef "$kit_lef has no routing layer"
}

# Cut layers between two routing layers carry the interconnect. A cut
# below the first routing layer joins the devices inside the cells and is
# not extracted.
set vias {}
set below {}
set seen_routing 0
set pending {}
foreach layer $kit_layers {
  set type [expr {[dict exists $layer type] ? [dict get $layer type] : ""}]
  if {$type eq "ROUTING"} {
    lappend vias {*}$pending
    set pending {}
    set seen_routing 1
  } elseif {$type eq "CUT"} {
    if {$seen_routing} {
      lappend pending [dict get $layer name]
    } else {
      lappend below [dict get $layer name]
    }
  }
}
if {[llength $pending] > 0} {
  fault lef "cut layers [join $pending {, }] lie above the last routing layer"
}
pass lef "stack of [llength $routing] routing layers ([join $routing {, }]) and [llength $vias] cut layers ([join $vias {, }])"
if {[llength $below] > 0} {
  puts "note lef: [join $below {, }] below [lindex $routing 0], inside the cells, not extracted"
}

# LEF values of a routing layer as a lone wire of the layer's width, in
# ohm/um and pF/um.
proc lef_wire {layers name} {
  set width [layer_field $layers $name width]
  set sheet [layer_field $layers $name sheet]
  set area  [layer_field $layers $name area]
  set edge  [layer_field $layers $name edge]
  set resistance  [expr {$sheet eq "" || $width eq "" ? "" : $sheet / $width}]
  set capacitance [expr {$area eq "" || $edge eq "" || $width eq "" ? "" : $area * $width + 2.0 * $edge}]
  return [list $resistance $capacitance]
}

# Units must be the ones the values below are read in.
set units_faults 0
foreach {key expected} {database 1000 capacitance PICOFARADS resistance OHMS} {
  foreach {which units} [list kit $kit_units flow $flow_units] {
    if {[dict get $units $key] ne $expected} {
      fault units "$which LEF gives $key in [dict get $units $key], not $expected"
      incr units_faults
    }
  }
}
if {$units_faults == 0} {
  pass units "both LEFs: 1000 database units a micron, capacitance in pF, resistance in ohm"
}

# --------------------------------------------------------------------------
# Flow LEF against the kit
# --------------------------------------------------------------------------

set fields {type direction width thickness height sheet cut area edge}
set lef_faults 0
set kit_order  [lmap layer $kit_layers {dict get $layer name}]
set flow_order [lmap layer $flow_layers {dict get $layer name}]
if {$kit_order ne $flow_order} {
  fault lef "flow LEF stack [join $flow_order { }] differs from the kit's [join $kit_order { }]"
  incr lef_faults
}
foreach name [concat $routing $vias] {
  foreach key $fields {
    set kit_value  [layer_field $kit_layers  $name $key]
    set flow_value [layer_field $flow_layers $name $key]
    if {$kit_value ne $flow_value && !([string is double -strict $kit_value] &&
        [string is double -strict $flow_value] && $kit_value == $flow_value)} {
      fault lef "$name $key is '$flow_value' in the flow LEF and '$kit_value' in the kit's"
      incr lef_faults
    }
  }
}
if {$lef_faults == 0} {
  pass lef "flow LEF has the kit's stack, widths, thicknesses and RC values"
}

# ==========================================================================
# Extraction rules
# ==========================================================================

# Metal N of the rules is the LEF's routing layer N. OVER names layers
# below, UNDER and DIAGUNDER layers above, and RESOVER and OVERUNDER any
# layer of the stack, 0 being the substrate.
proc check_rules {path routing layers} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set layer_count {}
  set widths {}
  set references {}
  set current {}
  foreach line $lines {
    if {[regexp {^LayerCount\s+(\d+)} $line match value]} {
      set layer_count $value
    } elseif {[regexp {^DIST count \d+ width ([0-9.eE+-]+)} $line match value] && $current ne ""} {
      dict lappend widths $current $value
    } elseif {[regexp {^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER|OVERUNDER)(?: (\d+))?(?: (\d+))?\s*$} $line match level kind first second]} {
      set current $level
      foreach other [list $first $second] {
        if {$other ne ""} {
          lappend references [list $level $kind $other]
        }
      }
    }
  }

  set count [llength $routing]
  set before [llength $::faults]
  set tail [file tail $path]
  if {$layer_count ne $count} {
    fault rules "$tail: LayerCount is '$layer_count', the LEF has $count routing layers"
  }
  for {set level 1} {$level <= $count} {incr level} {
    set name  [lindex $routing [expr {$level - 1}]]
    set width [layer_field $layers $name width]
    if {![dict exists $widths $level]} {
      fault rules "$tail: no tables for Metal $level ($name)"
      continue
    }
    foreach value [lsort -unique -real [dict get $widths $level]] {
      if {abs($value - $width) > 1e-6} {
        fault rules "$tail: Metal $level tables are for width $value um, $name is $width um wide"
      }
    }
  }
  dict for {level values} $widths {
    if {$level > $count} {
      fault rules "$tail: Metal $level has no routing layer in the LEF"
    }
  }
  foreach reference $references {
    lassign $reference level kind other
    switch $kind {
      OVER      { set bad [expr {$other >= $level}] }
      UNDER     -
      DIAGUNDER { set bad [expr {$other <= $level || $other > $count}] }
      default   { set bad [expr {$other > $count || $other == $level}] }
    }
    if {$bad} {
      fault rules "$tail: Metal $level $kind $other does not fit a stack of $count"
    }
  }
  if {[llength $::faults] > $before} {
    return 0
  }
  pass rules "$tail: Metal 1 to $count are [join $routing {, }] by width, neighbours within the stack"
  return 1
}

# Rules that do not fit the stack are not given to the extractor, which
# may crash on them.
set fitting_rules {}
foreach path $rules_files {
  if {[check_rules $path $routing $kit_layers]} {
    lappend fitting_rules $path
  } else {
    fault extraction "[file tail $path]: not extracted, its tables do not fit the LEF's stack"
  }
}

# --------------------------------------------------------------------------
# Test wires
# --------------------------------------------------------------------------

# One lone wire a routing layer, in its own direction, and one via a cut
# layer, each a net between two pins. The session holds the kit's LEF
# alone, so that the extraction sees its via resistance and no layer RC
# of the flow.
read_lef $kit_lef
read_liberty $liberty
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

proc fixed_via {tech cut} {
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $cut} {
        return [$via getName]
      }
    }
  }
  return {}
}

proc pin_lines {name net direction layer half x y} {
  return [list \
    "- $name + NET $net + DIRECTION $direction + USE SIGNAL" \
    "  + LAYER $layer ( -$half -$half ) ( $half $half ) + PLACED ( $x $y ) N ;"]
}

set pins  {}
set nets  {}
set tests {}
set length [expr {round($wire_length * $dbu)}]
set step   [expr {round($wire_pitch * $dbu)}]
set x      $step
foreach name $routing {
  set half [expr {round([layer_field $kit_layers $name width] * $dbu / 2.0)}]
  set net  wire_$name
  set y    $step
  if {[layer_field $kit_layers $name direction] eq "HORIZONTAL"} {
    set far_x [expr {$x + $length}]
    set far_y $y
    set route "( $x $y ) ( $far_x * )"
  } else {
    set far_x $x
    set far_y [expr {$y + $length}]
    set route "( $x $y ) ( * $far_y )"
  }
  lappend pins {*}[pin_lines ${net}_in  $net INPUT  $name $half $x $y]
  lappend pins {*}[pin_lines ${net}_out $net OUTPUT $name $half $far_x $far_y]
  lappend nets "- $net ( PIN ${net}_in ) ( PIN ${net}_out ) + USE SIGNAL" "  + ROUTED $name $route ;"
  dict set tests $net [list wire $name]
  incr x [expr {$step + $length}]
}

set x $step
foreach cut $vias {
  set index [lsearch $kit_order $cut]
  set lower [lindex $kit_order [expr {$index - 1}]]
  set upper [lindex $kit_order [expr {$index + 1}]]
  if {$lower ni $routing || $upper ni $routing} {
    fault extraction "$cut does not lie between two routing layers"
    continue
  }
  set via   [fixed_via $tech $cut]
  if {$via eq ""} {
    fault extraction "the LEF has no fixed via on $cut to test"
    continue
  }
  set net  via_$cut
  set y    [expr {3 * $step + $length}]
  set low_half  [expr {round([layer_field $kit_layers $lower width] * $dbu / 2.0)}]
  set high_half [expr {round([layer_field $kit_layers $upper width] * $dbu / 2.0)}]
  lappend pins {*}[pin_lines ${net}_in  $net INPUT  $lower $low_half  $x $y]
  lappend pins {*}[pin_lines ${net}_out $net OUTPUT $upper $high_half $x $y]
  lappend nets "- $net ( PIN ${net}_in ) ( PIN ${net}_out ) + USE SIGNAL" "  + ROUTED $lower ( $x $y ) $via ;"
  dict set tests $net [list via $cut]
  incr x $step
}

set die_x [expr {[llength $routing] * ($step + $length) + $step}]
set die_y [expr {4 * $step + $length}]
set def $work/structures.def
set file [open $def w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN extraction_structures ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;"
puts $file "DIEAREA ( 0 0 ) ( $die_x $die_y ) ;"
puts $file "PINS [expr {[llength $pins] / 2}] ;"
puts $file [join $pins \n]
puts $file "END PINS"
puts $file "NETS [expr {[llength $nets] / 2}] ;"
puts $file [join $nets \n]
puts $file "END NETS"
puts $file "END DESIGN"
close $file

read_def $def

# ==========================================================================
# Extraction of the test wires
# ==========================================================================

# Ratio of a value to the LEF's, with a fault where it lies outside the
# factor. A value that the LEF does not give is noted and not judged.
proc judge {group text value reference factor} {
  if {$reference eq "" || $reference == 0} {
    puts "note $group: the LEF gives no value for $text"
    return -
  }
  set ratio [expr {double($value) / $reference}]
  if {$value <= 0 || $ratio > $factor || $ratio < 1.0 / $factor} {
    fault $group [format "%s is %.4g against the LEF's %.4g (%.2g x)" $text $value $reference $ratio]
  }
  return [format %.3g $ratio]
}

proc number {value scale} {
  if {$value eq ""} {
    return -
  }
  return [format %.4g [expr {$value * $scale}]]
}

proc table_row {label name r lef_r r_ratio {c {}} {lef_c {}} {c_ratio {}}} {
  puts [string trimright [format "%-38s %-10s %10s %10s %8s %10s %10s %8s" $label $name $r $lef_r $r_ratio $c $lef_c $c_ratio]]
}

# Net totals of a SPEF, in ohm and pF.
proc spef_totals {spef} {
  set file [open $spef]
  set scale_r {}
  set scale_c {}
  set names {}
  set net {}
  set totals {}
  set section {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      set scale_r [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      set scale_c [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line match key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line match key cap]} {
      if {$scale_c eq ""} {
        break
      }
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      dict set totals $net [list [expr {$cap * $scale_c}] 0.0]
    } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line match section]} {
    } elseif {$section eq "RES" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line match value]} {
      lassign [dict get $totals $net] cap resistance
      dict set totals $net [list $cap [expr {$resistance + $value * $scale_r}]]
    }
  }
  close $file
  if {$scale_r eq "" || $scale_c eq ""} {
    fault extraction "$spef gives no resistance or capacitance unit"
  }
  return $totals
}

# Each test net extracted with a rules file, against the LEF.
proc extract_tests {label rules spef tests layers} {
  global wire_length resistance_factor capacitance_factor

  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set totals [spef_totals $spef]

  set before [llength $::faults]
  table_row $label layer "R ohm/um" LEF ratio "C fF/um" LEF ratio
  dict for {net test} $tests {
    lassign $test kind name
    if {![dict exists $totals $net]} {
      fault extraction "$label: $net ($name) was not extracted"
      continue
    }
    lassign [dict get $totals $net] cap resistance
    if {$kind eq "wire"} {
      lassign [lef_wire $layers $name] lef_r lef_c
      set r [expr {$resistance / $wire_length}]
      set c [expr {$cap / $wire_length}]
      set r_ratio [judge extraction "$label: $name wire resistance (ohm/um)" $r $lef_r $resistance_factor]
      set c_ratio [judge extraction "$label: $name wire capacitance (pF/um)" $c $lef_c $capacitance_factor]
      table_row $label $name [number $r 1] [number $lef_r 1] $r_ratio \
        [number $c 1e3] [number $lef_c 1e3] $c_ratio
    } else {
      set lef_r [layer_field $layers $name cut]
      set r_ratio [judge extraction "$label: $name via resistance (ohm)" $resistance $lef_r $resistance_factor]
      table_row $label $name [number $resistance 1] [number $lef_r 1] $r_ratio
    }
  }
  if {[llength $::faults] == $before} {
    pass extraction "$label: [dict size $tests] test nets within $resistance_factor x (R) and $capacitance_factor x (C) of the LEF"
  }
}

define_process_corner -ext_model_index 0 check
foreach rules $fitting_rules {
  extract_tests [file tail $rules] $rules $work/[file rootname [file tail $rules]].spef $tests $kit_layers
}

# ==========================================================================
# Layer RC of the flow
# ==========================================================================

# --------------------------------------------------------------------------
# Mapping and order, as written
# --------------------------------------------------------------------------

set file [open $rc_file]
set written {}
set layer_order {}
set via_order {}
while {[gets $file line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*set_layer_rc\s+(.*)$} $line match arguments]} {
    set options [dict create]
    foreach {key value} $arguments {
      dict set options $key $value
    }
    if {[dict exists $options -layer]} {
      set name [dict get $options -layer]
      if {$name ni $routing} {
        fault mapping "set_layer_rc -layer $name names no routing layer of the LEF"
      }
      lappend layer_order $name
    } elseif {[dict exists $options -via]} {
      set name [dict get $options -via]
      if {$name ni $vias} {
        fault mapping "set_layer_rc -via $name names no interconnect cut layer of the LEF"
      }
      lappend via_order $name
    } else {
      fault mapping "set_layer_rc without -layer or -via: [string trim $line]"
      continue
    }
    if {[dict exists $written $name]} {
      fault mapping "$name is set twice"
    }
    dict set written $name $options
  }
}
close $file

set missing {}
foreach name [concat $routing $vias] {
  if {![dict exists $written $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fault mapping "[join $missing {, }] not set in [file tail $rc_file]"
} else {
  pass mapping "every routing and cut layer of the LEF is set in [file tail $rc_file]"
}

set stack_layers [lmap name $routing {expr {$name in $layer_order ? $name : [continue]}}]
set stack_vias   [lmap name $vias    {expr {$name in $via_order   ? $name : [continue]}}]
if {$layer_order ne $stack_layers || $via_order ne $stack_vias} {
  fault order "[file tail $rc_file] sets [join [concat $layer_order $via_order] { }], not in the LEF's stack order"
} else {
  pass order "[file tail $rc_file] sets its layers and vias in the LEF's stack order"
}

# --------------------------------------------------------------------------
# Values as the tool holds them
# --------------------------------------------------------------------------

# The file's values are per micron in the units of the first Liberty read.
# The estimator's own values are read back in SI units, so that a unit
# slip shows as a ratio far from one.
source $rc_file
set scene [sta::cmd_scene]

set label [file tail $rc_file]
table_row $label layer "R ohm/um" LEF ratio "C fF/um" LEF ratio
foreach name $routing {
  set layer [$tech findLayer $name]
  set r [expr {[est::layer_resistance $layer $scene] * 1e-6}]
  set c [expr {[est::layer_capacitance $layer $scene] * 1e6}]
  lassign [lef_wire $kit_layers $name] lef_r lef_c
  set r_ratio [judge values "$name resistance (ohm/um)" $r $lef_r $resistance_factor]
  set c_ratio [judge values "$name capacitance (pF/um)" $c $lef_c $capacitance_factor]
  table_row $label $name [number $r 1] [number $lef_r 1] $r_ratio \
    [number $c 1e3] [number $lef_c 1e3] $c_ratio
}
foreach name $vias {
  set r [est::layer_resistance [$tech findLayer $name] $scene]
  set lef_r [layer_field $kit_layers $name cut]
  set r_ratio [judge values "$name resistance a cut (ohm)" $r $lef_r $resistance_factor]
  table_row $label $name [number $r 1] [number $lef_r 1] $r_ratio
}

# The placement estimate uses one wire RC for all signal and clock nets,
# which must lie in the span of the signal layers that either level uses.
set signal_span {}
foreach setup [glob $root/flow/*/setup.tcl] {
  set file [open $setup]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set\s+signal_layers\s+(\S+)-(\S+)} $text match low high]} {
    set from [lsearch $routing $low]
    set to   [lsearch $routing $high]
    if {$from < 0 || $to < 0} {
      fault values "[file tail [file dirname $setup]] routes on $low-$high, which the LEF lacks"
      continue
    }
    lappend signal_span {*}[lrange $routing $from $to]
  }
}
set signal_span [lmap name $routing {expr {$name in $signal_span ? $name : [continue]}}]
if {[llength $signal_span] == 0} {
  fault values "no signal layers found in the flow's settings"
}
set spans {}
foreach name $signal_span {
  lassign [lef_wire $kit_layers $name] lef_r lef_c
  if {$lef_r ne "" && $lef_c ne ""} {
    lappend spans [list $lef_r $lef_c]
  }
}
if {[llength $spans] == 0} {
  fault values "the LEF gives no RC for the signal layers [join $signal_span {, }]"
} else {
  set r_low  [expr {[tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] / $resistance_factor}]
  set r_high [expr {[tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]] * $resistance_factor}]
  set c_low  [expr {[tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}]] / $capacitance_factor}]
  set c_high [expr {[tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]] * $capacitance_factor}]
  foreach {kind name} {signal signal clock clk} {
    set r [expr {[est::wire_${name}_resistance $scene] * 1e-6}]
    set c [expr {[est::wire_${name}_capacitance $scene] * 1e6}]
    table_row "wire RC" $kind [number $r 1] [format "%.3g-%.3g" $r_low $r_high] "" \
      [number $c 1e3] [format "%.3g-%.3g" [expr {$c_low * 1e3}] [expr {$c_high * 1e3}]] ""
    if {$r < $r_low || $r > $r_high} {
      fault values [format "%s wire resistance %.4g ohm/um outside %.4g to %.4g (LEF of %s)" $kind $r $r_low $r_high [join $signal_span {, }]]
    }
    if {$c < $c_low || $c > $c_high} {
      fault values [format "%s wire capacitance %.4g fF/um outside %.4g to %.4g (LEF of %s)" $kind [expr {$c * 1e3}] [expr {$c_low * 1e3}] [expr {$c_high * 1e3}] [join $signal_span {, }]]
    }
  }
}
if {![string match "*values: *" $faults]} {
  pass values "layer and wire RC within $resistance_factor x (R) and $capacitance_factor x (C) of the LEF"
}

# --------------------------------------------------------------------------
# Extraction after the layer RC
# --------------------------------------------------------------------------

# The routed flow extracts in a session that has read the layer RC file,
# which rewrites the database's layer values, so the test wires are
# extracted once more in that state.
foreach rules [lmap path $flow_rules {expr {$path in $fitting_rules ? $path : [continue]}}] {
  extract_tests "[file tail $rules] after [file tail $rc_file]" $rules \
    $work/[file rootname [file tail $rules]].after.spef $tests $kit_layers
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "extraction check FAILED: [llength $faults] faults"
  exit 1
}
puts "extraction check passed"
