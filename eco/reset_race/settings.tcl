# Release 1.6: settings on top of the flow settings of release 1.0, read when
# GRADE_SETTINGS names this file

# Constraints with the core reset repairs
set sdc_file(func) constraints/release_1_6/func.sdc
set sdc_file(shift) constraints/release_1_6/shift.sdc

# The reset synchronizer's cleared stage holds render_ready low, so every
# session times preset and clear arcs, the timing views' sessions included
set ::sta_preset_clear_arcs_enabled 1
