# ==========================================================================
# manifest.tcl
# Hand-off folder manifest, written and checked
# ==========================================================================

set manifest_name MANIFEST.tsv
set columns       [list file bytes sha256 commit]

proc checksum {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Files of the folder other than the manifest
proc folder_files {folder} {
  set names {}
  foreach path [glob -nocomplain -directory $folder -tails * .*] {
    if {$path ni [list . .. $::manifest_name]} {
      lappend names $path
    }
  }
  return [lsort $names]
}

# Rows of a manifest by file name, each a dict of its columns. Every line
# must parse, or the manifest is refused.
proc read_manifest {path} {
  set handle [open $path r]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne [join $::columns \t]} {
    error "$path: the first line is not the column line"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $::columns] || ![string is digit -strict [lindex $fields 1]] ||
        ![regexp {^[0-9a-f]{64}$} [lindex $fields 2]] || [lindex $fields 3] eq ""} {
      error "$path, line $number: not a manifest row"
    }
    set name [lindex $fields 0]
    if {[dict exists $rows $name]} {
      error "$path, line $number: $name is listed twice"
    }
    set row {}
    foreach column $::columns field $fields {
      dict set row $column $field
    }
    dict set rows $name $row
  }
  return $rows
}

lassign $argv mode folder
if {$mode ni {write check} || $folder eq "" || ![file isdirectory $folder]} {
  puts stderr "usage: manifest.tcl write FOLDER FILE... | check FOLDER"
  exit 2
}
set manifest [file join $folder $manifest_name]

# ==========================================================================
# Write
# ==========================================================================

# A file that is unchanged since the last manifest keeps the commit that
# built it. Any other file gets the present commit, marked dirty when the
# tree holds changes that are not committed.
if {$mode eq "write"} {
  set files [lsort [lrange $argv 2 end]]
  if {[llength $files] == 0} {
    error "no files to list in $folder"
  }
  set unlisted {}
  foreach name [folder_files $folder] {
    if {$name ni $files} {
      lappend unlisted $name
    }
  }
  if {[llength $unlisted] > 0} {
    error "$folder holds files that the build does not make: [join $unlisted {, }]"
  }

  set commit [exec git rev-parse HEAD]
  if {[exec git status --porcelain] ne ""} {
    append commit -dirty
  }
  set earlier {}
  if {[file exists $manifest] && [catch {read_manifest $manifest} earlier]} {
    set earlier {}
  }

  set lines [list [join $columns \t]]
  foreach name $files {
    set path [file join $folder $name]
    if {![file isfile $path]} {
      error "$path is missing"
    }
    set bytes [file size $path]
    set sum   [checksum $path]
    set built $commit
    if {[dict exists $earlier $name]} {
      set row [dict get $earlier $name]
      if {[dict get $row bytes] == $bytes && [dict get $row sha256] eq $sum &&
          !([string match *-dirty [dict get $row commit]] && ![string match *-dirty $commit])} {
        set built [dict get $row commit]
      }
    }
    lappend lines [join [list $name $bytes $sum $built] \t]
  }

  set text "[join $lines \n]\n"
  set unchanged 0
  if {[file exists $manifest]} {
    set handle [open $manifest r]
    set unchanged [expr {[read $handle] eq $text}]
    close $handle
  }
  if {!$unchanged} {
    set handle [open $manifest.part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $manifest.part $manifest
  }
  puts "manifest: [llength $files] files in $manifest"
  exit 0
}

# ==========================================================================
# Check
# ==========================================================================

# Every listed file must be present with its size and checksum, and the
# folder must hold no file that the manifest does not list.
set faults 0
proc fault {group text} {
  incr ::faults
  puts "FAIL $group: $text"
}

if {![file isfile $manifest]} {
  fault manifest "$folder has no $manifest_name"
  set rows {}
} elseif {[catch {read_manifest $manifest} rows]} {
  fault manifest $rows
  set rows {}
} elseif {[dict size $rows] == 0} {
  fault manifest "$manifest lists no file"
}

dict for {name row} $rows {
  set path [file join $folder $name]
  if {![file isfile $path]} {
    fault files "$name is listed and missing"
  } elseif {[file size $path] != [dict get $row bytes]} {
    fault files "$name has [file size $path] bytes, the manifest [dict get $row bytes]"
  } elseif {[checksum $path] ne [dict get $row sha256]} {
    fault files "$name differs from its checksum in the manifest"
  }
}
foreach name [folder_files $folder] {
  if {![dict exists $rows $name]} {
    fault files "$name is not listed in the manifest"
  }
}

if {$faults > 0} {
  puts "hand-off check FAILED: $faults faults in $folder"
  exit 1
}
puts "pass files: [dict size $rows] files match $manifest_name, none unlisted"
puts "hand-off check passed: $folder"
