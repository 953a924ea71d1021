# Synthesis of Iolaus-CMPR

# File list, constraints and output folder, from the make flow
lassign $argv file_list sdc_file out_folder
set top cmpr

# Libraries, standard cells first for the units
set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)

# Cells that the layout must not get
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Read the file list: one source or +incdir+ folder per line, // comments
set sources {}
set include_folders {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
    regsub {//.*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
            foreach part [split $folder +] { if {$part ne ""} { lappend include_folders $part } }
        } else {
            lappend sources $word
        }
    }
}
close $list_handle
set include_options {}
foreach folder $include_folders { lappend include_options -include $folder }

# Keep every register of the source under its own name and polarity, so that
# the equivalence check and the sign-off register comparison pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit, optimising over the unit borders, so that the flat
# netlist names every cell with its unit's path for the placement regions
set_keep_hierarchy -all -across
set_reset_inputs rst_n
read_rtl -top $top {*}$include_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_folder/stages

# Write the netlist and its figures
write_netlist -flat -paths $out_folder/$top.v
report_results > $out_folder/results.txt
report_cell_usage -flat > $out_folder/cell_usage.txt
report_estimate > $out_folder/estimate.txt
report_checks -path_count 20 > $out_folder/paths.txt
