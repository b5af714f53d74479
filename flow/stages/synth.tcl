# Synthesis
yosys -import

set root [pwd]
set build $::env(FLOW_BUILD)
source $root/flow/lib/kit.tcl
source $root/flow/kit/cells.tcl
source $root/flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the cell and macro views
read_liberty -lib [kit_liberty slow]
foreach macro $macros { read_liberty -lib [macro_liberty $macro slow] }
foreach block $blocks { read_liberty -lib [block_liberty $block slow] }

# Elaborate the RTL
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Map register arrays to plain registers, where the level asks for it
# Left to synth, an array becomes a memory whose words are widened and named
# after the memory (the lanes' gain[0][8] held gain[1][0]), and the netlist's
# registers then no longer match the RTL's by name. Tcl's own proc shadows
# the Yosys command of that name.
if {[info exists map_register_arrays] && $map_register_arrays} {
  yosys proc
  memory_collect
  memory_map
  opt_clean
}

# Keep the units that the floorplan places apart
# Flat synthesis would merge equal registers of units that sit far apart.
foreach instance $keep_instances {
  setattr -mod -set keep_hierarchy 1 $design/$instance %M
}
foreach block $blocks {
  setattr -mod -set keep_hierarchy 1 $block
}

# Synthesize and flatten the rest
synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -booth -run fine:check
opt -purge

# Name registers after the signals they drive
# Tcl's own rename shadows the Yosys command of that name.
yosys rename -wire

# Let the enable of a synchronous clear cover the clear
# clockgate drops the enable and keeps the clear, so a clear that overrides
# the enable would otherwise act only on enabled cycles.
dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
opt_merge

# Gate the clock of every register group that shares an enable
# A gate takes 30.8 um2 and a 4.6 fF clock pin, and each register behind it
# saves an 18.1 um2 mux and a 2.7 fF clock pin. Groups of four and more get
# a gate, which then saves area and over half its branch's clock load while
# closed. The test enable is tied low here and joined to test_mode in the
# scan stage.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
yosys rename -enumerate -pattern enable_gate_% t:sg13g2_slgcp_1

# Map flip-flops and logic to the production cells
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty [kit_liberty slow] {*}$dont_use
opt
setundef -zero
abc -script $root/flow/stages/abc.script -liberty [kit_liberty slow] {*}$dont_use \
  -D [expr {round($clock_period * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Check and write the netlist
tee -o $build/synth_check.rpt check -assert -mapped
tee -o $build/synth_stat.rpt stat -liberty [kit_liberty slow]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
