# Layout picture

# Read the technology, the cells and the SRAMs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
  read_lef $lef
}
puts "Reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Write about 1200 pixels across, without the supply mesh
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr { $width / 1200.0 }] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Placement} false} \
  $::env(LAYOUT_PNG)
puts "Wrote $::env(LAYOUT_PNG)"
