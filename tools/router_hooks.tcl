# laypnr's own options and steps, which the layout stages ask for by purpose

proc router_options {command} {
    switch -- $command {
        clock_tree_synthesis { return [list -max_skew $::clock_max_skew] }
        clock_tree_leaves {
            # Release 1.2's tree: the leaf slew that its settings give, and the skew aim
            return [list -max_skew $::clock_max_skew -max_slew $::tree_leaf_slew]
        }
        repair_hold { return {-hold_missed_only} }
        global_placement { return [list -random_seed $::place_seed] }
        default { return {} }
    }
}

proc router_step {step} {
    switch -- $step {
        track_alignment { align_tracks }
        timing_aim {
            # Sign-off times the extracted layout in OpenSTA by Liberty's tables
            # alone, without crosstalk and with port delays as written. The
            # default aim puts a factor on late data on top of the 5% derates
            # (1.04, since the design has clock gates), doubles the coupling and
            # grows port delays with the miss; on the routed layout it read
            # 110 ps worse than sign-off. These factors are neutral.
            set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
        }
        close_reachable { set_opt_config -close_reachable 1 }
        keep_logic_and_port_buffers {
            # Later repairs only size and buffer: no cone is rebuilt, no pin
            # swapped and no port buffer taken out. Kept in the database.
            set_opt_config -keep_logic 1 -keep_port_buffers 1
        }
        estimate_from_rules { set_extraction_rules_file $::platform_dir/rcx_patterns.rules }
        wiring_check {
            if {[check_wiring] > 0} { error "the wiring has opens or dead ends" }
        }
        default { error "no router step $step" }
    }
}
