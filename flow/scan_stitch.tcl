# rdoq scan chain stitching

source $::env(RDOQ_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Sort the scan flops by clock: chains 0 to 6 take clk, chain 7 takes reg_clk
set chain_clocks {clk clk clk clk clk clk clk reg_clk}
set domain [dict create]
set flops [dict create clk {} reg_clk {}]
foreach clock {clk reg_clk} {
  foreach sta_inst [all_registers -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} {
      utl::error FLW 931 "[$inst getName] is clocked by both [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
    dict lappend flops $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    utl::error FLW 932 "[$inst getName] is clocked by neither clk nor reg_clk"
  }
}

# Find the synchronizers' first stages: flops of one clock whose D input sees a reset pin or the other clock's
# registers through logic
proc reached_flops {nets} {
  set seen [dict create]
  set reached [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set reached $inst 1 }
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [dict keys $reached]
}

set first_stages [dict create]
set sources [dict create clk [list [[$block findBTerm rst_n] getNet]] reg_clk [list [[$block findBTerm reg_rst_n] getNet]]]
foreach {from to} {reg_clk clk clk reg_clk} {
  foreach inst [dict get $flops $from] { dict lappend sources $to [[$inst findITerm QN] getNet] }
}
foreach clock {clk reg_clk} {
  foreach inst [reached_flops [dict get $sources $clock]] {
    if {[dict get $domain $inst] eq $clock} { dict set first_stages $inst 1 }
  }
}
utl::info FLW 933 "scan stitch: [dict size $first_stages] synchronizer first stages"

# Place of a flop in um
proc flop_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# Order flops in bands of rows about 3 um tall, east along one row and west along the next, so that a chain
# starts and ends near the west edge
proc serpentine {insts} {
  if {![llength $insts]} { return {} }
  set keyed {}
  foreach inst $insts { lappend keyed [list {*}[flop_xy $inst] $inst] }
  set keyed [lsort -real -index 1 $keyed]
  set low [lindex $keyed 0 1]
  set high [lindex $keyed end 1]
  set rows [expr {max(2, 2 * round(($high - $low) / 6.0))}]
  set row_height [expr {max(($high - $low) / $rows, 0.27)}]
  set ordered {}
  for {set row 0} {$row < $rows} {incr row} {
    set members {}
    foreach item $keyed {
      set index [expr {min($rows - 1, int(([lindex $item 1] - $low) / $row_height))}]
      if {$index == $row} { lappend members $item }
    }
    set members [lsort -real -index 0 $members]
    if {$row % 2} { set members [lreverse $members] }
    foreach item $members { lappend ordered [lindex $item 2] }
  }
  return $ordered
}

# Split the clk flops into seven bands by height, one chain each
set clk_flops [lsort -real -index 0 [lmap inst [dict get $flops clk] {list [lindex [flop_xy $inst] 1] $inst}]]
set per_chain [expr {int(ceil([llength $clk_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [serpentine [lmap item $band {lindex $item 1}]]
}
lappend chains [serpentine [dict get $flops reg_clk]]

# Keep a synchronizer's first stage off the end of a chain
set fixed {}
foreach chain $chains {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $first_stages [lindex $chain $last]]} break
  }
  if {$last < 0} { utl::error FLW 934 "a chain holds only synchronizer first stages" }
  lappend fixed [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}
set chains $fixed

# Remove a net and the buffers or ties that only drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} { remove_dangling $input }
    }
  }
}

# Put a buffer between a scan port and the chain, placed inside the core beside the pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [core_box] core_lx
proc port_buffer {name port input output} {
  upvar block block buffer_master buffer_master core_lx core_lx
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  $buffer setLocation [um_to_dbu [expr {$core_lx + 1.0}]] $pin_y
  $buffer setPlacementStatus PLACED
}

# Stitch each chain from scan_in through SI and QN to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains clock $chain_clocks index {0 1 2 3 4 5 6 7} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 935 "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block scan_in_buffered$index]
  port_buffer scan_in_buffer$index $scan_in $port_net $net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} { remove_dangling $old }
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $port_net
  port_buffer scan_out_buffer$index $scan_out $net $port_net
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  utl::info FLW 936 "scan stitch: chain $index on $clock, [llength $chain] flops"
}
close $report

# Buffer the scan enable by location
source $::env(RDOQ_ROOT)/flow/scan_enable.tcl
