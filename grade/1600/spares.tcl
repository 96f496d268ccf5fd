# Spare groups by the rule of release 1.3, placed once the tree stands and
# before hold repair, so that the repair's buffers take the sites around them.
# Sourced by the clock tree stage (tree_hooks).

source eco/spares/settings.tcl
source eco/spares/insert.tcl

# Plan on the placed database
file mkdir $out_dir/spares
write_def $out_dir/spares/before_spares.def
exec python3 eco/spares/plan.py $out_dir/spares/before_spares.def $out_dir/spares/plan.txt \
    --settings flow/settings.tcl eco/spares/settings.tcl grade/1600/spare_plan.tcl --placed --lef $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr

# Every other cell stays where it is while the spares are legalized
set block [ord::get_db_block]
set held [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
}
set report [open $report_dir/spares.rpt w]
puts $report [format "%-10s %-14s %-6s %9s %9s" group unit reason x_um y_um]
lassign [insert_spare_groups $out_dir/spares/plan.txt $report] groups spares tie_nets
close $report
detailed_placement
set moved 0
dict for {inst entry} $held {
    lassign $entry status location
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setPlacementStatus $status
}
if {$moved} { error "$moved cells moved while the spares were placed" }

# Later repairs and legalizations leave the spares in place
foreach inst $spares { $inst setPlacementStatus LOCKED }
puts "spares: [llength $groups] groups, [llength $spares] cells, [llength $tie_nets] tie nets"
