# Layer RC measurement of a routed level

proc say {text} {
  puts "layer_rc: $text"
}

proc fail {text} {
  puts "layer_rc: FAIL: $text"
  exit 1
}

foreach name {LAYER_RC_LEVEL LAYER_RC_FOLDER LAYER_RC_TABLE} {
  if {![info exists env($name)]} { fail "$name must be set" }
}
set level $env(LAYER_RC_LEVEL)
set folder $env(LAYER_RC_FOLDER)/$level
set stage [expr {[info exists env(LAYER_RC_STAGE)] ? $env(LAYER_RC_STAGE) : "routed"}]
set database $folder/$stage.odb
set spef $folder/$stage.spef
set table $env(LAYER_RC_TABLE)
set_thread_count 2
foreach file [list $database $spef] {
  if {![file readable $file]} { fail "$file not found" }
}

# Read the routed database
say "reading $database"
if {[catch {read_db $database} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set kinds {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { dict set kinds [$layer getName] [string tolower [$layer getDirection]] }
    CUT { dict set kinds [$layer getName] cut }
  }
}

# Find the cut layer of a via and count its cuts
proc via_cuts {boxes} {
  set cut ""
  set count 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    set cut [$layer getName]
    incr count
  }
  return [list $cut $count]
}

# Add to a sum kept in a dictionary
proc add {name key value} {
  upvar $name sums
  if {![dict exists $sums $key]} { dict set sums $key 0.0 }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# Measure each routed net's wire per layer and its vias per cut layer
# A via of n cuts counts 1/n, so that a cut layer's amount times the
# resistance of one cut is the net's resistance in that layer.
set amounts {}
set net_kinds {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ {}} [$net getName]]
  set amount {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        add amount $layer $step
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [via_cuts [$via getBoxes]] cut count
      if {$cut eq "" || $count == 0} { fail "via [$via getName] on [$net getName] has no cut" }
      add amount $cut [expr {1.0 / $count}]
      set layer [[$decoder getLayer] getName]
    }
  }
  set wire_length 0.0
  dict for {layer value} $amount {
    if {[dict get $kinds $layer] ne "cut"} { set wire_length [expr {$wire_length + $value}] }
  }
  if {$wire_length == 0} continue
  dict set amounts $name $amount
  dict set net_kinds $name [$net getSigType]
}
set measured [dict size $amounts]
say "$measured routed nets measured"
if {$measured == 0} { fail "$database holds no routed nets" }

# Read the extracted wire R and C of each net
# OpenRCX writes no pin capacitance, and a net's total includes its coupling,
# as the flow's per-layer figures do.
say "reading $spef"
set file [open $spef]
set text [read $file]
close $file
set number {[-+0-9.eE]+}
foreach {key unit} {C_UNIT PF R_UNIT OHM} {
  if {![regexp -line "^\\*$key 1 $unit\$" $text]} { fail "$spef has no *$key 1 $unit" }
}
set date ""
regexp -line {^\*DATE\s+"([^"]*)"} $text -> date
set names {}
foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
  dict set names $index [string map {\\ {}} $name]
}
set extracted {}
foreach net_text [lrange [split [string map [list "\n*D_NET " \x01] $text] \x01] 1 end] {
  if {![regexp "^\\*(\\d+) ($number)" $net_text -> index total]} {
    fail "$spef: unparsed net header [lindex [split $net_text \n] 0]"
  }
  if {![dict exists $names $index]} { fail "$spef: net *$index is not in the name map" }
  set resistance 0.0
  set section ""
  foreach line [split $net_text "\n"] {
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
    if {$section eq "RES" && [string trim $line] ne ""} {
      if {![regexp "^\\d+ \\S+ \\S+ ($number)\\s*\$" $line -> value]} { fail "$spef: unparsed resistor: $line" }
      set resistance [expr {$resistance + $value}]
    }
  }
  if {$section ne "END"} { fail "$spef: net [dict get $names $index] has no *END" }
  dict set extracted [dict get $names $index] [list $resistance $total]
}
say "[dict size $extracted] nets extracted"
unset text

# Order the layers that carry wire or vias as the stack does
set used {}
dict for {name amount} $amounts { lappend used {*}[dict keys $amount] }
set used [lsort -unique $used]
set layers {}
set wires {}
foreach layer [dict keys $kinds] {
  if {$layer ni $used} continue
  lappend layers $layer
  if {[dict get $kinds $layer] ne "cut"} { lappend wires $layer }
}

# Collect the rows of the fit and the nets that run on one layer alone
# A net enters the fit from 10 um of wire. It runs on a layer alone if it is
# 50 um long or more and 90% of its wire is on that layer.
set fit_length 10.0
set alone_length 50.0
set alone_share 0.9
set totals {}
foreach layer $layers {
  dict set totals SIGNAL $layer 0.0
  dict set totals CLOCK $layer 0.0
}
set alone {}
set rows {}
set missing 0
dict for {name amount} $amounts {
  set kind [dict get $net_kinds $name]
  set row {}
  foreach layer $layers {
    set value [expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0.0}]
    lappend row $value
    dict set totals $kind $layer [expr {[dict get $totals $kind $layer] + $value}]
  }
  if {![dict exists $extracted $name]} { incr missing; continue }
  lassign [dict get $extracted $name] resistance capacitance
  if {$resistance <= 0 || $capacitance <= 0} { incr missing; continue }
  set wire_length [tcl::mathop::+ {*}[lmap layer $wires { expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0.0} }]]
  if {$wire_length < $fit_length} continue
  lappend rows [list $row $resistance $capacitance]
  if {$wire_length < $alone_length} continue
  foreach layer $wires {
    if {[dict exists $amount $layer] && [dict get $amount $layer] >= $alone_share * $wire_length} {
      dict lappend alone $layer [list $resistance [expr {$capacitance * 1000.0}] $row]
    }
  }
}
say "[llength $rows] nets of $fit_length um or more fitted, $missing routed nets without extraction"
if {$missing > 0} { fail "$missing of $measured routed nets have no extraction in $spef" }
set minimum_nets 200
if {[llength $rows] < $minimum_nets} { fail "only [llength $rows] nets could be used, fewer than $minimum_nets" }

# Solve a linear system by elimination
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-30} { return {} }
    if {$pivot != $column} {
      set swap [lindex $matrix $pivot]
      lset matrix $pivot [lindex $matrix $column]
      lset matrix $column $swap
      set swap [lindex $vector $pivot]
      lset vector $pivot [lindex $vector $column]
      lset vector $column $swap
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      if {$factor == 0} continue
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} { lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}] }
  return $result
}

# Fit one value per column by least squares, with its standard error
# Every net weighs the same, so long nets, whose residuals are largest,
# decide most of the fit, as they do in timing.
proc fit {samples columns value_index} {
  set size [llength $columns]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    set row [lindex $sample 0]
    set value [lindex $sample $value_index]
    set picked [lmap column $columns { lindex $row $column }]
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $picked $i]
      if {$a == 0} continue
      lset vector $i [expr {[lindex $vector $i] + $a * $value}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $picked $j]}]
      }
    }
  }
  set result [solve $matrix $vector]
  if {[llength $result] == 0} { return {} }
  set squares 0.0
  foreach sample $samples {
    set row [lindex $sample 0]
    set predicted 0.0
    foreach column $columns coefficient $result { set predicted [expr {$predicted + [lindex $row $column] * $coefficient}] }
    set squares [expr {$squares + ([lindex $sample $value_index] - $predicted) ** 2}]
  }
  set variance [expr {$squares / max(1, [llength $samples] - $size)}]
  set errors {}
  for {set i 0} {$i < $size} {incr i} {
    set unit [lrepeat $size 0.0]
    lset unit $i 1.0
    set inverse [solve $matrix $unit]
    lappend errors [expr {sqrt(max(0.0, $variance * [lindex $inverse $i]))}]
  }
  return [list $result $errors]
}

# Fit R on wire and vias, and C on wire alone
# The flow sets no capacitance on vias, so theirs is left in the layers'.
# A column that no fitted net uses stays out of the fit.
set r_columns {}
set c_columns {}
for {set index 0} {$index < [llength $layers]} {incr index} {
  set used_in_fit 0
  foreach sample $rows {
    if {[lindex $sample 0 $index] > 0} { set used_in_fit 1; break }
  }
  if {!$used_in_fit} continue
  lappend r_columns $index
  if {[dict get $kinds [lindex $layers $index]] ne "cut"} { lappend c_columns $index }
}
set r_fit [fit $rows $r_columns 1]
set c_fit [fit $rows $c_columns 2]
if {[llength $r_fit] == 0 || [llength $c_fit] == 0} { fail "the least-squares fit is singular" }
set fitted {}
foreach index $r_columns value [lindex $r_fit 0] error [lindex $r_fit 1] {
  dict set fitted [lindex $layers $index] r [list $value $error]
}
foreach index $c_columns value [lindex $c_fit 0] error [lindex $c_fit 1] {
  dict set fitted [lindex $layers $index] c [list [expr {$value * 1000.0}] [expr {$error * 1000.0}]]
}

# Write the table
# A routing layer's row gives its signal and clock wire in um, its fitted
# R in ohm/um and C in fF/um, and the sums over the nets that run on it
# alone: their count, extracted R in ohm and C in fF, and their wire and
# vias on every layer. A cut layer's row gives its vias and the fitted
# resistance of one cut in ohm.
proc cell {value} {
  return [expr {$value eq "" ? "" : [format %.6g $value]}]
}

set digest [lindex [exec sha256sum $spef] 0]
set out [open $table.tmp w]
puts $out "# source: $spef"
puts $out "# date: $date"
puts $out "# sha256: $digest"
puts $out [join [concat {layer kind signal clock fit_r fit_r_error fit_c fit_c_error alone_nets alone_r alone_c} $layers] ,]
foreach layer $layers {
  set kind [dict get $kinds $layer]
  set cells [list $layer $kind [cell [dict get $totals SIGNAL $layer]] [cell [dict get $totals CLOCK $layer]]]
  foreach quantity {r c} {
    if {[dict exists $fitted $layer $quantity]} {
      lappend cells {*}[lmap value [dict get $fitted $layer $quantity] { cell $value }]
    } else {
      lappend cells "" ""
    }
  }
  if {$kind eq "cut"} {
    lappend cells "" "" "" {*}[lrepeat [llength $layers] ""]
  } else {
    set sums [lrepeat [expr {[llength $layers] + 2}] 0.0]
    set count 0
    if {[dict exists $alone $layer]} {
      foreach entry [dict get $alone $layer] {
        lassign $entry resistance capacitance row
        set sums [lmap sum $sums value [concat $resistance $capacitance $row] { expr {$sum + $value} }]
        incr count
      }
    }
    lappend cells $count {*}[lmap value $sums { cell $value }]
  }
  puts $out [join $cells ,]
}
close $out
file rename -force $table.tmp $table
say "wrote $table"
