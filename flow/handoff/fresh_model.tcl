# Liberty model of one corner in a session that reads only the netlist, its
# parasitics and the constraints of the views. The self-test plants its
# Liberty fault in this model, which must pass the check unchanged.

source flow/settings.tcl
set_thread_count 4

set corner $::env(HANDOFF_CORNER)
set final_dir $::env(OUT_DIR)/final
foreach lib $layout_libs($corner) { read_liberty $lib }
read_verilog $final_dir/$design_top.v
link_design $design_top
read_sdc $final_dir/${design_top}_${corner}_undriven.sdc
read_spef $final_dir/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner $::env(HANDOFF_MODEL)
