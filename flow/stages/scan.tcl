# Scan flop replacement
source flow/lib/flow.tcl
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

check_constraints
save_stage scan
