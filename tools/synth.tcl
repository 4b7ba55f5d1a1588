# Lowick-LB synthesis

# Arguments: output folder, cell subset folder, SDC, then the RTL files
lassign $argv out_dir cells_dir sdc_file
set rtl_files [lrange $argv 3 end]
set top $::env(DESIGN)
set kit /opt/orfs/flow/platforms/asap7
file mkdir $out_dir/reports
puts "synth: $top with SLOTS=$::env(SLOTS) on $::env(THREADS) threads, Vt order $::env(SYNTH_VTS)"

# Read the slow corner of the subset, first Vt first, SRAM views last
# The subset keeps no SLVT sequential cell, so that library has no copy.
foreach vt $::env(SYNTH_VTS) {
    foreach family {SIMPLE INVBUF AO OA SEQ} {
        set libs [glob -nocomplain $cells_dir/lib/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        if {[llength $libs] != 1 && "$family $vt" ne "SEQ SLVT"} {
            error "synth: expected one $family $vt SS library in $cells_dir/lib, found [llength $libs]"
        }
        foreach lib $libs {
            read_liberty $lib
        }
    }
}
read_liberty $cells_dir/lib/fakeram_32x46.lib
read_liberty $cells_dir/lib/fakeram7_128x64.lib

# Bar scan flops, which are swapped in after the floorplan, and the cells of a trial
set_dont_use [concat {SDF*} $::env(SYNTH_DONT_USE)]

# Read the wires of the kit
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VTS) {
    read_lef $kit/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $kit/lef/fakeram_32x46.lef
read_lef $kit/lef/fakeram7_128x64.lef
flow_source $kit/setRC.tcl

# Weigh the leakage of faster twins
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep every register of the RTL by name and polarity
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design and its constraints
read_rtl -top $top -parameter SLOTS=$::env(SLOTS) -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also one that is always enabled
set clock_gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
puts "synth: [llength $clock_gates] clock gates in the RTL"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build, keeping the stages that guide the equivalence job
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the register record for equivalence
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# Report
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 5 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/electrical.txt
report_self_check > $out_dir/reports/self_check.txt
report_results
