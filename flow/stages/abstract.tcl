# Abstract views
# FLOW_CORNER names the set and the view, such as _early_slow or _final_slow,
# or _lef for the physical view. The early set of timing views comes from
# the placed database and serves the top's placement; the final set comes
# from the routed database with its extracted parasitics and serves the
# top's clock tree, routing and sign-off, and the hand-off.
source flow/lib/flow.tcl
lassign [split [string trimleft $::env(FLOW_CORNER) _] _] views view

# Write the physical view from the power grid's database
# The outline, the pins and the grid are fixed from the floorplan on, and
# the obstructions cover every layer that the grid occupies, Metal1 to
# TopMetal1, over the whole outline, since the partition's signals route on
# Metal2 to Metal5. The top therefore reads one LEF at every stage, and its
# placement can start before the partition is routed.
if {$views eq "lef"} {
  read_db $build/pdn.odb
  write_abstract_lef -bloat_occupied_layers $build/$design.tmp.lef
  set file [open $build/$design.tmp.lef]
  set text [read $file]
  close $file
  # Widen the obstructions of Metal1 to Metal5 to the whole outline
  # The grid's shapes end at the core, but the partition's routes may use
  # the margin between the core and the outline.
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "flow: the abstract has no size" }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND $design" $text]
  if {$start < 0 || $end < $start} { error "flow: the abstract has no obstructions" }
  set obstructions [string range $text $start $end]
  set layers [lsort -unique [regexp -all -inline {LAYER Metal[1-5] ;} $obstructions]]
  if {[llength $layers] != 5} { error "flow: the grid occupies [llength $layers] of the layers Metal1 to Metal5" }
  set widened [regsub -all {(LAYER Metal[1-5] ;\n\s+RECT) +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ ;} $obstructions "\\1  0 0 $width $height ;"]
  if {[regexp -all "RECT  0 0 $width $height ;" $widened] != 5} { error "flow: unexpected obstructions in the abstract" }
  set text [string replace $text $start $end $widened]

  # Give every input pin the smallest gate area of the production cells
  # The abstract has no antenna values, so the top's antenna check and
  # repair would not see the gate behind a partition input, and the top's
  # wire into it could break the ratio unseen. Any production cell can sit
  # behind a port, so the smallest gate stands for it.
  set file [open [kit_cell_lef]]
  set cell_lef [read $file]
  close $file
  set areas {}
  foreach macro [lrange [split [string map [list "\nMACRO " \x01] $cell_lef] \x01] 1 end] {
    if {[lindex [split $macro] 0] ni $production_cells} continue
    foreach {-> area} [regexp -all -inline {ANTENNAGATEAREA ([0-9.]+)} $macro] { lappend areas $area }
  }
  if {[llength $areas] == 0} { error "flow: no gate areas found in [kit_cell_lef]" }
  set gate_area [tcl::mathfunc::min {*}$areas]
  set inputs [regsub -all {(\n  PIN \S+\n    DIRECTION INPUT ;\n)} $text \
    "\\1    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA $gate_area ;\n" text]
  if {$inputs == 0} { error "flow: the abstract has no input pins" }
  log_step "gate area $gate_area um2 on $inputs input pins"

  set file [open $build/$design.tmp.lef w]
  puts -nonewline $file $text
  close $file
  file rename -force $build/$design.tmp.lef $build/$design.lef
  log_step "wrote $design.lef"
  exit
}
switch -- $views {
  early { set stage placed; set folder $build/early }
  final { set stage final; set folder $build; set ::clock_tree_built 1 }
  default { error "flow: unknown view set '$views'" }
}
file mkdir $folder

# Read the routed block's parasitics
proc read_stage_parasitics {} {
  if {$::stage eq "placed"} {
    estimate_parasitics -placement
  } else {
    read_spef $::build/final.spef
  }
}

# Write the constraints of the timing views
# The clock port loses its driving cell, because write_timing_model would
# count that cell into every arc and the top adds its own. set_drive does not
# override a driving cell, so the line is left out of a copy instead.
if {$view eq "sdc"} {
  open_stage $stage slow
  read_stage_parasitics
  write_sdc -no_timestamp $folder/${design}_views.tmp.sdc
  set file [open $folder/${design}_views.tmp.sdc]
  set lines [split [read $file] \n]
  close $file
  set clock_drive {^set_driving_cell .* \[get_ports \{clk\}\]$}
  if {[llength [lsearch -all -regexp $lines $clock_drive]] != 1} {
    error "flow: expected one driving cell on clk in the written constraints"
  }
  set file [open $folder/${design}_views.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines $clock_drive] \n]
  close $file
  file delete $folder/${design}_views.tmp.sdc
  log_step "wrote $views ${design}_views.sdc"
  exit
}

# Write the timing view of one corner
if {$view ni {slow typ fast}} { error "flow: unknown view '$view'" }
open_stage $stage $view
read_stage_parasitics
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.tmp.lib
file rename -force $folder/${design}_$view.tmp.lib $folder/${design}_$view.lib
log_step "wrote $views ${design}_$view.lib"

# Record the mean clock latency of the registers, which the top's tree allows for
if {$views eq "final" && $view eq "slow"} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} { lappend arrivals [$path arrival] }
  }
  if {[llength $arrivals] == 0} { error "flow: no register clock arrivals" }
  set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9}]
  set file [open $folder/${design}_slow.tmp.latency w]
  puts $file [format "%.4f" $latency]
  close $file
  file rename -force $folder/${design}_slow.tmp.latency $folder/${design}_slow.latency
  log_step [format "mean register clock latency %.3f ns over %d registers" $latency [llength $arrivals]]
}
