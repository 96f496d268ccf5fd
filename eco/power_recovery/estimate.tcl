# Power of one stage's database at TT, on the activity of the sustained workload

source flow/common.tcl
source $::env(POWER_HOOKS)
set stage $::env(ESTIMATE_STAGE)
set out $::env(ESTIMATE_OUT)
file mkdir $out

set ::clock_tree_built 1
open_stage $stage TT
if {[file exists $out_dir/$stage.spef]} {
    read_spef $out_dir/$stage.spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The router plays the workload's port waveforms through the netlist; the
# SRAM outputs, which have no function, move at random
workload_activity $::env(WORKLOAD_VCD) caiman_ddc_tb/dut

set channel [open $out/summary.txt w]
puts $channel "stage $stage, $parasitics"
close $channel
report_power -digits 5 >> $out/summary.txt
report_power -instances [get_cells *] -digits 9 > $out/instances.txt

# Registers with their clock's source and the activity at their pins
set block [ord::get_db_block]
set channel [open $out/registers.tsv w]
puts $channel "register\tclock_source\tclock_toggles_per_ns\tdata_toggles_per_ns"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set source [[$clock_pin getNet] getFirstOutput]
    while {$source ne "NULL" && [string match clkbuf* [[$source getInst] getName]]} {
        set input [[[$source getInst] findITerm A] getNet]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    set source_name [expr {$source eq "NULL" ? "port" : [[$source getInst] getName]}]
    set name [$inst getConstName]
    set pin_name [string map {\[ \\[ \] \\]} $name]
    set clock_activity [lindex [get_property [get_pins $pin_name/CLK] activity] 0]
    set data_activity [lindex [get_property [get_pins $pin_name/D] activity] 0]
    puts $channel [format "%s\t%s\t%.4f\t%.4f" [string map {\\ {}} $name] [string map {\\ {}} $source_name] \
        [expr {$clock_activity * 1e-9}] [expr {$data_activity * 1e-9}]]
}
close $channel
puts "estimate of $stage written to $out"
