# Release 2.1: the settings of the 1.6 GHz grade (release 2.0), read when
# GRADE_SETTINGS names this file
source grade/1600/settings.tcl

# Constraints with the core reset repairs
set sdc_file(func) constraints/release_2_1/func.sdc
set sdc_file(shift) constraints/release_2_1/shift.sdc

# The reset synchronizer's cleared stage holds render_ready low, so every
# session times preset and clear arcs, the timing views' sessions included
set ::sta_preset_clear_arcs_enabled 1
