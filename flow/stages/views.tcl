# Hand-off views
# FLOW_CORNER names the product: _files for the layout, the physical view,
# the netlists and the parasitics, _func or _shift for the constraints of a
# mode, _slow, _typ or _fast for a timing view, and _manifest.
source flow/lib/flow.tcl
set product [string trimleft $::env(FLOW_CORNER) _]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "$::env(FLOW_BLOCKS)/views"}]
set signoff [expr {[info exists ::env(FLOW_SIGNOFF)] ? $::env(FLOW_SIGNOFF) : "$::env(FLOW_BLOCKS)/signoff"}]
set folder $views/$design
set corners {slow typ fast}
set modes {func shift}
file mkdir $folder

# Read the blocks through their own hand-off views
proc block_liberty {block corner} {
  return $::views/$block/${block}_$corner.lib
}

# Sign-off's extraction of one corner
proc signoff_spef {corner} {
  set file $::signoff/$::design/parasitics/[dict get $::kit_corners $corner].spef
  if {![file exists $file]} { error "flow: sign-off parasitics $file not found" }
  if {[file mtime $file] < [file mtime $::build/final.odb]} { error "flow: $file is older than final.odb" }
  return $file
}

proc finish {file} {
  file rename -force $file.tmp $file
  log_step "wrote [file tail $file]"
}

# Copy the layout and the parasitics, and write the physical view and the netlists
# A partition hands off the LEF that its parents were built with. A level
# without one gets an abstract of its final database, in which every layer
# that it occupies is obstructed over the extent of its shapes.
if {$product eq "files"} {
  set spefs [lmap corner $corners { signoff_spef $corner }]
  file copy -force $build/final.gds $folder/$design.gds.tmp
  finish $folder/$design.gds
  foreach corner $corners spef $spefs {
    file copy -force $spef $folder/${design}_$corner.spef.tmp
    finish $folder/${design}_$corner.spef
  }

  read_db $build/final.odb
  if {[file exists $build/$design.lef]} {
    file copy -force $build/$design.lef $folder/$design.lef.tmp
  } else {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef.tmp
  }
  finish $folder/$design.lef
  write_verilog $folder/$design.v.tmp
  finish $folder/$design.v
  write_verilog -include_pwr_gnd $folder/${design}_pg.v.tmp
  finish $folder/${design}_pg.v
  exit
}

# Write the constraints of a mode as the layout was timed
# Every corner is loaded with its own extraction, so that the port budgets
# refer to the register nearest the mean clock arrival at all three. The
# functional mode also gives the constraints of the timing views, whose clock
# ports lose their driving cells, because write_timing_model would count such
# a cell into every arc and the parent adds its own.
if {$product in $modes} {
  set ::clock_tree_built 1
  read_libraries $corners
  read_db $build/final.odb
  foreach corner $corners {
    read_spef -corner $corner [signoff_spef $corner]
  }
  read_constraints
  write_sdc -no_timestamp $folder/${design}_$product.sdc.tmp
  finish $folder/${design}_$product.sdc
  if {$product ne "func"} { exit }

  set file [open $folder/${design}_func.sdc]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[llength [get_ports -quiet [get_full_name $source]]]} { lappend clock_ports [get_full_name $source] }
    }
  }
  set kept {}
  set dropped {}
  foreach line $lines {
    if {[regexp {^set_driving_cell .* \[get_ports \{(.+)\}\]$} $line -> port] && $port in $clock_ports} {
      lappend dropped $port
    } else {
      lappend kept $line
    }
  }
  if {[llength $clock_ports] == 0 || [lsort $dropped] ne [lsort -unique $clock_ports]} {
    error "flow: expected one driving cell on each clock port ($clock_ports) in the written constraints"
  }
  set file [open $folder/${design}_views.sdc.tmp w]
  puts $file [join $kept \n]
  close $file
  finish $folder/${design}_views.sdc
  exit
}

# Write the timing view of one corner
# The session holds one corner, because with several loaded every view gets
# the slow corner's clock-to-output.
if {$product in $corners} {
  set ::clock_tree_built 1
  read_libraries $product
  read_db $build/final.odb
  read_spef [signoff_spef $product]
  read_constraints
  write_timing_model -library_name ${design}_$product -cell_name $design $folder/${design}_$product.lib.tmp
  finish $folder/${design}_$product.lib
  exit
}

# List the views with the commit and the run that made them
if {$product eq "manifest"} {
  set commit [exec git rev-parse HEAD]
  set tree [expr {[exec git status --porcelain] eq "" ? "clean" : "dirty"}]
  if {[info exists ::env(FLOW_RUN)] && $::env(FLOW_RUN) ne ""} {
    set run $::env(FLOW_RUN)
  } else {
    set run "final [clock format [file mtime $build/final.gds] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]"
  }
  set rows [list [list $design.gds layout ""] [list $design.lef physical ""] \
    [list $design.v netlist ""] [list ${design}_pg.v netlist supplies]]
  foreach corner $corners {
    lappend rows [list ${design}_$corner.lib timing $corner] [list ${design}_$corner.spef parasitics $corner]
  }
  foreach mode $modes {
    lappend rows [list ${design}_$mode.sdc constraints $mode]
  }
  lappend rows [list ${design}_views.sdc constraints func]
  set file [open $folder/manifest.csv.tmp w]
  puts $file "file,level,kind,corner_or_mode,sha256,commit,tree,run"
  foreach row $rows {
    lassign $row name kind condition
    if {![file exists $folder/$name]} { error "flow: $folder/$name not found" }
    set sha [lindex [exec sha256sum $folder/$name] 0]
    puts $file [join [list $name $design $kind $condition $sha $commit $tree $run] ,]
  }
  close $file
  finish $folder/manifest.csv
  exit
}

error "flow: unknown product '$product'"
