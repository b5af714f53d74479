# Netlist and scan chain lengths
# FLOW_CORNER is _final for the final database, else the placed one is read.
source flow/lib/flow.tcl
set stage [expr {$::env(FLOW_CORNER) eq "_final" ? "final" : "placed"}]
set lengths_name [expr {$stage eq "final" ? "final_scan_lengths.txt" : "scan_lengths.txt"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# Write the netlist
write_verilog $build/$stage.v
log_step "wrote $stage.v"

# Read the partition's chain lengths
set block_lengths {}
foreach name $blocks {
  set file [open $::env(FLOW_BLOCKS)/$name/$lengths_name]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line index length
    dict set block_lengths $name $index $length
  }
  close $file
}

# Follow one net through buffers to the next chain element
# An inverter, a branch or a dead end stops the stage.
proc next_element {net} {
  set nets [list $net]
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SCD" || $pin eq "D" && [string match sg13g2_dl* $master]} {
        lappend sinks [list $inst $pin]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list $inst $pin]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend sinks [list $port port] }
    }
  }
  if {[llength $sinks] != 1} { error "flow: scan net [$net getName] has [llength $sinks] chain sinks" }
  return [lindex $sinks 0]
}

# Trace every chain from its scan input to its scan output
set instances [llength [$block getInsts]]
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set steps 0
  while {1} {
    lassign [next_element $net] object kind
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} { error "flow: chain $index ends at [$object getName]" }
      break
    }
    if {$kind eq "SCD"} {
      incr flops
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "D"} {
      set net [[$object findITerm Q] getNet]
    } else {
      regexp {\[(\d+)\]} $kind -> part_index
      incr flops [dict get $block_lengths [[$object getMaster] getName] $part_index]
      set net [[$object findITerm "scan_out\[$part_index\]"] getNet]
    }
    if {$net eq "NULL"} { error "flow: chain $index stops after $flops flops" }
    if {[incr steps] > $instances} { error "flow: chain $index loops" }
  }
  lappend lengths "$index $flops"
  log_step "chain $index holds $flops flops"
}

# Record the lengths
set file [open $build/$lengths_name w]
puts $file [join $lengths \n]
close $file
