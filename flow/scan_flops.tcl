set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# scan flops
# synthesis maps every register to DFFHQN, whose scan twin SDFH has the same QN and the same
# size steps; the scan inputs are left open here and stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.+)$} [$master getName] -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped == 0} {
  error "no DFFHQN flop to swap for a scan flop"
}
puts "scan: $swapped flops swapped for SDFH"
