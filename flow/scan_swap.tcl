# rdoq scan flip-flop swap

source $::env(RDOQ_ROOT)/flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap each DFFHQN for the SDFH of the same drive and threshold
# The masters differ in pins, so swapMaster and replace_cell refuse them: the flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Check that no flop is left without scan
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} { lappend plain "[$inst getName] ($master_name)" }
}
if {[llength $plain]} {
  utl::error FLW 923 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 924 "scan swap: $swapped flops now SDFH, SE on [$scan_en_net getName]"
report_design_area
