# Parasitics of a routed DEF as sign-off's extraction gives them: OpenROAD's
# extractor on the DEF with the kit's rules (flow/clock_skew.mk runs it).
# The router's own extraction reads clock arrivals up to 5 ps apart from it.
#
#   EXTRACT_DEF   the routed DEF
#   EXTRACT_SPEF  the SPEF to write

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)
read_liberty [lindex $layout_libs(SS) 0]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
