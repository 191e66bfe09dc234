# ==========================================================================
# session.tcl
# Kit views, design loading and stage databases
# ==========================================================================

# --------------------------------------------------------------------------
# Settings from the make call
# --------------------------------------------------------------------------

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_require_file {path what} {
  if {![file exists $path]} {
    error "$what not found: $path"
  }
}

# First group whose pattern matches a name, from a list of group and
# pattern list pairs.
proc pin_group {name patterns} {
  foreach {group pattern_list} $patterns {
    foreach pattern $pattern_list {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  error "port $name fits no pin group"
}

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------

proc read_kit_lefs {platform macros} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Macro views come from the run-time copies that make writes.
proc read_kit_libraries {platform corner macros macro_libs} {
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    flow_require_file $macro_libs/${macro}_$corner.lib "run-time Liberty of $macro"
    read_liberty $macro_libs/${macro}_$corner.lib
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# An object query in the SDC that matches nothing stops the flow. The
# timing it was meant to set would otherwise be lost with a warning only.
# Commands named in skipped are read as if their lines were not there.
proc read_constraints {file {skipped {}}} {
  flow_require_file $file "constraints"
  set finders {get_ports get_pins get_cells get_nets get_clocks}

  foreach finder $finders {
    rename ::$finder ::loose_$finder
    proc ::$finder {args} "strict_find $finder \$args"
  }
  set ::skipped_lines 0
  foreach command $skipped {
    rename ::$command ::skipped_$command
    proc ::$command {args} {incr ::skipped_lines}
  }

  set failed [catch {read_sdc $file} message]

  foreach finder $finders {
    rename ::$finder {}
    rename ::loose_$finder ::$finder
  }
  foreach command $skipped {
    rename ::$command {}
    rename ::skipped_$command ::$command
  }
  if {[llength $skipped] > 0} {
    puts "constraints: $::skipped_lines lines of [join $skipped {, }] left out"
  }

  if {$failed} {
    error "constraints $file: $message"
  }
}

proc strict_find {finder arguments} {
  set found [loose_$finder {*}$arguments]
  if {"-quiet" in $arguments || "-of_objects" in $arguments} {
    return $found
  }

  # split flags, keyed options and patterns
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }

  foreach pattern $patterns {
    if {[llength [loose_$finder -quiet {*}$options $pattern]] == 0} {
      error "$finder $pattern matches nothing"
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

proc open_stage {results stage platform corner macros macro_libs constraints} {
  flow_require_file $results/$stage.odb "database of stage $stage"
  read_db $results/$stage.odb
  read_kit_libraries $platform $corner $macros $macro_libs
  read_constraints $constraints
  source $::flow_dir/common/layer_rc.tcl
}

# The DEF goes with each database because the open tools and sign-off
# read DEF only.
proc save_stage {results stage} {
  file mkdir $results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "saved stage $stage"
}
