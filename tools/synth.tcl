# Synthesis of mayenne_crf

lassign $argv netlist stages sdc lanes
set sources [lrange $argv 4 end]
set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

puts "synth: [llength $sources] sources, LANES [expr {$lanes eq {} ? {as in the RTL} : $lanes}]"

# Bar the clock gates (only the instantiated ones stay), the hold and
# bus-keeper cells, and every flip-flop but sg13g2_dfrbpq_1, which the
# layout swaps one for one to sg13g2_sdfrbpq_1.
set barred {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_IOPad*
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
}

# read the slow corner, cells first for the units
read_liberty -dont_use $barred $platform/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/sg13g2_stdcell/lef/sg13g2_tech.lef

# read the design
if {$lanes eq {}} {
  read_rtl -top mayenne_crf {*}$sources
} else {
  read_rtl -top mayenne_crf -parameter LANES=$lanes {*}$sources
}

# keep every register of the RTL, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# name the asynchronous resets
set_reset_inputs {rst_n hresetn}

# infer no clock gates beside the unit gates of the RTL
set_clock_gating -off

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 4

read_sdc -read_dir /opt/signoff $sdc

# Build the label pool's free-map loop for 3.5 ns. Its wires in the layout
# are far longer than synthesis estimates, and it missed setup in run 11 and
# in the fill estimate. Without the limit, synthesis spends the loop's
# apparent slack on area and keeps it as deep as before.
set_max_delay 3.5 -from [get_cells {u_labeler.free_map*}] -to [get_cells {u_labeler.free_map*}]

synthesize -stages $stages

# report and write
report_results
report_checks -path_count 10 -group_path_count 5 > [file rootname $netlist].paths.rpt
report_cell_usage -flat > [file rootname $netlist].cells.rpt
write_register_record [file rootname $netlist].registers.tsv
write_netlist $netlist

# count cells with and without buffers and ties
set channel [open [file rootname $netlist].cells.rpt]
set all 0
set buffers 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 3 || ![string match sg13g2_* [lindex $line 2]]} continue
  incr all [lindex $line 0]
  if {[regexp {^sg13g2_(buf_|tiehi|tielo)} [lindex $line 2]]} {
    incr buffers [lindex $line 0]
  }
}
close $channel
set macros [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
puts "synth: $all standard cells and $macros macros, [expr {$all - $buffers}] without buffers and ties"
puts "synth: wrote $netlist"
