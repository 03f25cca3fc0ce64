# Scan flop swap

# Find the scan enable
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en drives nothing in the netlist"
}

# Replace each flop by a fresh scan flop of the same name
# This must run before the power grid is built, because the grid makes
# later swaps fail on this kit. The SCD input is looped back to Q (or D)
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_df} $master_name] } {
    continue
  }
  set scan_name [regsub {^sg13g2_} $master_name sg13g2_s]
  set scan_master [[ord::get_db] findMaster $scan_name]
  if { $scan_master == "NULL" } {
    error "[$inst getName]: $master_name has no scan twin $scan_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set loop_net [[$scan_inst findITerm Q] getNet]
  if { $loop_net == "NULL" } {
    set loop_net [[$scan_inst findITerm D] getNet]
  }
  [$scan_inst findITerm SCD] connect $loop_net
  incr swapped
}

# Count registers left without scan
set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]] } {
    puts "No scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
puts "Scan swap: $swapped flops replaced, $plain registers without scan"
if { $plain > 0 } {
  error "$plain registers are not scan flops"
}
