# OpenROAD's scan_replace crashes on ASAP7, so every flop is swapped for its scan twin
# here (DFFHQN to SDFH, DFFLQN to SDFL, same drive and flavour). The twins have the same
# D, CLK and QN, SE goes to scan_en, and SI is left open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_${flavour}]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers without scan remain, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped for scan flops"
