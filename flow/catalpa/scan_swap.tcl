# every register but the reset synchronizer's becomes an SDFH of the same size and threshold
# odb cannot swap between masters with different pins, so each flop is made anew under its
# own name, on its old nets, with its scan enable on scan_en; the stitch wires scan in later
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
    if {[regexp {DFF|SDF|DHL|DLL} [$master getName]] && ![regexp {^u_reset_sync\.} [plain_name $inst]]} {
      error "scan: [plain_name $inst] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped registers swapped for SDFH"
