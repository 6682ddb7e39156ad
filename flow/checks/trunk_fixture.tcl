# Trunk check fixture
# Writes a small database with two trunk nets routed on M6 under the trunk rule. With TRUNK_FIXTURE_NARROW set to 1,
# one branch of clk_level1_0 is drawn at the layer's default width, which the trunk check must report.

read_lef $::env(TECH_LEF)
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] rdoq]
$block setDieArea [odb::new_Rect 0 0 400000 400000]
source $::env(RDOQ_ROOT)/flow/clock_trunk.tcl
foreach name {clk_pin clk_level1_0} { odb::dbNet_create $block $name }
rdoq_set_trunk_rule
set m6 [$tech findLayer M6]
set rule [[$block findNonDefaultRule rdoq_clock_trunk] getLayerRule $m6]
set dbu [$block getDbUnitsPerMicron]
foreach name {clk_pin clk_level1_0} {
  # An 80 um path with a 20 um branch from its middle
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [$block findNet $name]]
  $encoder newPath $m6 ROUTED $rule
  $encoder addPoint [expr {10 * $dbu}] [expr {10 * $dbu}]
  set junction [$encoder addPoint [expr {50 * $dbu}] [expr {10 * $dbu}]]
  $encoder addPoint [expr {90 * $dbu}] [expr {10 * $dbu}]
  if {$::env(TRUNK_FIXTURE_NARROW) && $name eq "clk_level1_0"} {
    $encoder newPath $junction
  } else {
    $encoder newPath $junction $rule
  }
  $encoder addPoint [expr {50 * $dbu}] [expr {30 * $dbu}]
  $encoder end
}
write_db $::env(TRUNK_FIXTURE_ODB)
puts "trunk fixture: $::env(TRUNK_FIXTURE_ODB) written"
