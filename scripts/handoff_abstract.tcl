# Abstract of the routed block

foreach name {DESIGN_ODB WRITTEN_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_abstract: FAIL ($name is not set)"
    exit 1
  }
}

# write the pins and the shapes
# Its obstructions are replaced from the die outline afterwards.
puts "handoff_abstract: reading $::env(DESIGN_ODB)"
read_db $::env(DESIGN_ODB)
puts "handoff_abstract: writing $::env(WRITTEN_LEF)"
write_abstract_lef $::env(WRITTEN_LEF)
