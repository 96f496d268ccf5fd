# laypnr's own options and steps, which the layout stages ask for by purpose

proc router_options {command} {
    switch -- $command {
        clock_tree_synthesis { return [list -max_skew $::clock_max_skew] }
        repair_hold { return {-hold_missed_only} }
        default { return {} }
    }
}

proc router_step {step} {
    switch -- $step {
        track_alignment { align_tracks }
        timing_aim { set_signoff_aim }
        wiring_check {
            if {[check_wiring] > 0} { error "the wiring has opens or dead ends" }
        }
        default { error "no router step $step" }
    }
}
