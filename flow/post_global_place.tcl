# Steps after global placement

source [file join $::env(FLOW_DIR) sram_registers.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) spare_cells.tcl]
