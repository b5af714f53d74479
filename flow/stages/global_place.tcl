# Global placement
source flow/lib/flow.tcl
source flow/lib/place.tcl
open_stage pdn

# Hold the boundary flops at their pins, and the root gates at their ports where the level wants them there
place_boundary_flops
if {$root_gates_at_ports} {
  place_root_gates
}

# Give each tied input its own tie cell beside it
repair_tie_fanout -separation 2 [join [lrange $tie_low 0 1] /]
repair_tie_fanout -separation 2 [join [lrange $tie_high 0 1] /]

# Buffer every port that can switch
# buffer_ports leaves the clock ports to the tree and skips the inputs that
# case analysis holds, so those get a buffer of their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == input"] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [get_full_name $port]] -buffer_name [get_full_name $port]_buffer
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach term [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        error "flow: clock port [get_full_name $source] was buffered"
      }
    }
  }
}
log_step "ports buffered"

# Place the rest
# A level can add options of the placer in flow/LEVEL/place.tcl.
set place_options {}
if {[file exists flow/$::env(FLOW_LEVEL)/place.tcl]} {
  source flow/$::env(FLOW_LEVEL)/place.tcl
}
global_placement -timing_driven {*}$place_options -density $place_density
estimate_parasitics -placement
report_stage global_place

check_constraints
check_macros
save_stage global_place
