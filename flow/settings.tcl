# CAIMAN-DDC flow settings, read by synthesis and by every layout stage

set design_top caiman_ddc
set threads 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours of synthesis, first one primary: R for RVT, L for LVT, SL
# for SLVT. The layout adds SLVT, which only the SLVT swap places.
set vt_flavors {R L}
set layout_vt_flavors [concat $vt_flavors SL]

proc flavor_libs {flavor corner} {
    global lib_dir
    set tag [expr {$flavor eq "SL" ? "SLVT" : "${flavor}VT"}]
    list \
        $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}

set cell_lefs {}
set cell_gds {}
foreach flavor $layout_vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# SRAM macros
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
# The kit draws no layout for them; they stay empty cells in the GDS
set macro_without_gds {fake*}

# Liberty by corner, for synthesis and for the layout; macros last, since the
# first file sets the units
foreach corner {SS TT FF} {
    foreach {name flavors} [list corner_libs $vt_flavors layout_libs $layout_vt_flavors] {
        set ${name}($corner) {}
        foreach flavor $flavors { lappend ${name}($corner) {*}[flavor_libs $flavor $corner] }
        lappend ${name}($corner) {*}$macro_libs
    }
}

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and the thin xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
# Synthesis and repair never pick SLVT; the SLVT swap puts it only on paths that
# still fail after repair, up to its share of the cells
lappend dont_use_cells *_ASAP7_75t_SL
# Delay cells that repair may take although the list above bars them
set repair_delay_cells {}
# Buffer that takes the place of a delay cell on a path that misses setup in
# the last repair of the routed layout; empty to leave them
set delay_cell_buffer {}
# Rounds of the last repair of the routed layout, each on the extraction of the
# one before
set eco_rounds 1

# Synthesis keeps these modules apart; their cells carry the module path
set synth_keep_modules {
    ddc_sequencer ddc_cov_buffer ddc_layer1 ddc_requant ddc_feat_buffer ddc_weight_banks
    ddc_mac_array ddc_mac_column ddc_layer3 ddc_meas_delay ddc_scorer ddc_thru_bus
}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
# Cells without logic, left out of the written netlists
set physical_cells {TAPCELL* FILLER* DECAP*}
# Each flavour's implant takes fill of its own flavour
set filler_cells {}
foreach flavor $layout_vt_flavors {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${base}_ASAP7_75t_$flavor
    }
}

# Constraints by mode; the first mode drives the flow
set sdc_modes {func shift}
set sdc_file(func) constraints/func.sdc
set sdc_file(shift) constraints/shift.sdc

# Floorplan
set core_utilization 0.62
set core_aspect 1.6
set core_margin 2.16

# Outline frozen with the RTL (commit fad8035), in rows and sites. The die is
# the block's boundary at 1.6:1 (203.472 x 127.170 um); the core keeps the
# 198.072 x 123.660 um sized at 62% and sits in its middle, on the grid.
set frozen_outline {458 3668}
set frozen_die {471 3768}
set die_aspect 1.6
set die_area_limit 25910
set macro_halo 2.0
set macro_channel 10.0
set min_row_beside_macro 14.0
set tap_distance 25
# Pins where a list gives them (pin name, layer, centre and size in um); empty
# for the pin stage's own placement
set pin_positions {}
set south_band 16.0
set north_band 14.0
set fence_density 0.60
set bus_stage_width 12.0
# MAC column cells by name: the path up to the first level under u_mac that
# holds the column number
set mac_column_pattern {^(u_mac\.[^.]*?(\d+)[^.]*)\.}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# Power grid. Bumps of each rail stand 50 um apart on a square grid, the two
# rails offset by half a pitch; a 16 um pad covers about two straps of its net.
set bump_pitch 50.0
set bump_pad 16.0
set upper_strap_pitch 10.0
# Scripts that add feeds to single rail ends after the grid is built
set grid_feeds {}

# Scan
set scan_chains_clk 15
set scan_chains_hclk 1
# The port buffer and a tree of fanout 16 over 11,000 enables
set scan_enable_levels 6
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Placement
set place_density 0.70
set place_seed 1
set max_broadcast_fanout 24
set placed_utilization_limit 0.72
set slvt_share_limit 0.32

# Setup margins of repair and the SLVT swap. Placement times ideal clocks, so it
# keeps room for the skew and the clock derates that the tree brings.
set place_setup_margin 30
set setup_margin 5

# Clock tree and repair. The skew target leaves the registers on port paths
# within 30 ps of the mean arrival. Port paths take a margin of their own on
# setup and hold, since sign-off may count their budgets from another register
# near the mean.
set clock_max_skew 30
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Balance of the built tree by the timer (flow/clock_balance.tcl): off at 0 ps;
# passes over the placed tree, and over the routed one before the last repair
set clock_balance_target 0
set clock_balance_passes 1
set clock_balance_routed 0
# Estimates by the wire figures above (0), or foretelling extraction by the
# kit's rules (1)
set estimate_from_rules 0
# Scripts that the clock tree stage sources once the tree stands, before repair
set tree_hooks {}
set hold_margin 10
set port_margin 25
set port_hold_margin $port_margin

# Routing. The kit's LEF has no antenna rules and no diode cell, so the check
# after global routing must find nothing to repair.
set global_route_adjustment 0.25
set detail_route_iterations 64
set antenna_diode {}

# A speed grade's settings, given by the file that GRADE_SETTINGS names, come
# last and replace those above that it sets
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
