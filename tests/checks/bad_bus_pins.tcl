# The placed database with bus_out_data[3] and bus_out_data[4] swapped

read_db $::env(OUT_DIR)/3_3_place.odb
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {bus_out_data[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {bus_out_data[4]}] getBPins] 0]
set box_first [lindex [$first getBoxes] 0]
set box_second [lindex [$second getBoxes] 0]
set shapes {}
foreach box [list $box_first $box_second] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bpin [list $first $second] shape [lreverse $shapes] {
    odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
    odb::dbBox_create $bpin {*}$shape
}
write_db $::env(BAD_DB)
