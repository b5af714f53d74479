# Port timing of a level's views

proc say {text} {
  puts "check_views: $text"
}

proc fail {text} {
  puts "check_views: error: $text"
  exit 1
}

# Run a command, failing on an error or on a warning that matches
proc captured {command {bad {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { fail "[lindex $command 0]: $message" }
  if {$bad ne "" && [regexp -line -nocase $bad $text line]} { fail "[lindex $command 0]: $line" }
  return $text
}

foreach name {CHECK_LEVEL CHECK_VIEWS CHECK_CORNER CHECK_SIDE CHECK_SDC CHECK_RESULT PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set level $env(CHECK_LEVEL)
set views $env(CHECK_VIEWS)
set corner $env(CHECK_CORNER)
set side $env(CHECK_SIDE)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
if {![dict exists $kit_corners $corner]} { fail "unknown corner $corner" }

# Read the kit's cells, the SRAMs and the blocks' own views
set netlist $views/$level/$level.v
set file [open $netlist]
set text [read $file]
close $file
set libraries [list [kit_liberty $corner]]
set macros {}
foreach {-> macro} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} $text] { lappend macros $macro }
foreach macro [lsort -unique $macros] {
  lappend libraries [macro_liberty $macro $corner]
}
foreach block $blocks {
  lappend libraries $views/$block/${block}_$corner.lib
}
if {$side eq "model"} {
  lappend libraries $views/$level/${level}_$corner.lib
}
foreach library $libraries {
  if {![file readable $library]} { fail "Liberty $library not found" }
  say "$side: reading [file tail $library]"
  captured [list read_liberty $library] {^Error.*}
}

# Link the netlist with its parasitics, or the timing view in a wrapper
if {$side eq "block"} {
  captured [list read_verilog $netlist] {^Error.*}
  captured [list link_design $level] {^(Warning|Error).*(not found|unknown|black box).*}
  set spef $views/$level/${level}_$corner.spef
  say "$side: reading [file tail $spef]"
  captured [list read_spef $spef] {^(Warning|Error).*}
} elseif {$side eq "model"} {
  captured [list read_verilog $env(CHECK_WRAPPER)] {^Error.*}
  captured [list link_design ${level}_model] {^(Warning|Error).*(not found|unknown|black box).*}
} else {
  fail "unknown side $side"
}
say "$side: reading [file tail $env(CHECK_SDC)]"
captured [list read_sdc $env(CHECK_SDC)] {^(Warning|Error).*}
if {[llength [all_clocks]] == 0} { fail "$env(CHECK_SDC) creates no clock" }

# Worst slack of the paths from each input and to each output
proc worst {side args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq "" || abs($slack) > 1e6} { return none }
  return [format %.4f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set result [open $env(CHECK_RESULT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    puts $result "$name input [worst max -from $port] [worst min -from $port]"
  } elseif {$direction eq "output"} {
    puts $result "$name output [worst max -to $port] [worst min -to $port]"
  } else {
    fail "port $name is $direction"
  }
  incr count
}
close $result
say "$side: timed $count ports at $corner"
say "done"
