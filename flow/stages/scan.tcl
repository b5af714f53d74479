# Scan flop replacement
source flow/lib/flow.tcl
source flow/lib/place.tcl
open_stage floorplan

# Swap every flop for its scan twin, except the synchronizers' first stages
# This must run before the power grid, because scan_replace crashes on a
# database that has one.
set first_stages [get_cells -hierarchical *sync_first*]
if {[llength $first_stages] > 0} { set_dont_touch $first_stages }
set_dft_config -max_chains [llength [get_ports scan_in*]] -clock_mixing clock_mix
scan_replace
if {[llength $first_stages] > 0} { unset_dont_touch $first_stages }

# Join every scan enable to the scan_en port and every scan input to the flop's own output
# Until the chains are stitched, the loop keeps every scan input driven and
# timed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  foreach output {Q Q_N} {
    set term [$inst findITerm $output]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      [$inst findITerm SCD] connect [$term getNet]
      break
    }
  }
  incr count
}
log_step "$count scan flops"

# Join the test enable of every gate that synthesis inferred to test_mode
# Synthesis ties it low, which would leave those gates closed in shift.
set test_mode [[$block findBTerm test_mode] getNet]
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates} continue
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || [$test_enable getNet] eq "NULL"} continue
  set tie [driver_of [$test_enable getNet]]
  if {$tie eq "" || [[$tie getMaster] getName] ne [lindex $tie_low 0]} continue
  lappend ties $tie
  $test_enable disconnect
  $test_enable connect $test_mode
  incr gates
}

# Remove tie cells left without loads
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm [lindex $tie_low 1]] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Check that test_mode opens every gate
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[[$inst getMaster] getName] ni $clock_gates || $test_enable eq "NULL"} continue
  if {[$test_enable getNet] ne $test_mode} { error "flow: clock gate [$inst getName] is not opened by test_mode" }
}
log_step "$gates inferred clock gates opened by test_mode"

check_constraints
save_stage scan
