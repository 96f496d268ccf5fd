# Shared part of the own checks: the database under test and the verdict

source flow/settings.tcl
set failures 0

# The placed database, or the one that CHECK_DB names
proc open_checked_db {} {
    set file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(OUT_DIR)/3_3_place.odb"}]
    if {![file readable $file]} { error "cannot read $file" }
    read_db $file
    return [ord::get_db_block]
}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc finish {name} {
    global failures
    if {$failures} {
        puts "$name: $failures failures"
        exit 1
    }
    puts "$name: pass"
    exit 0
}

proc microns {value} { ord::dbu_to_microns $value }

proc area_of {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
