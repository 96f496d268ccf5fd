# The DEF of a stage database (SKEW_STAGE in OUT_DIR) for the extraction of
# the skew measure (flow/clock_skew.mk)

source flow/common.tcl
read_db $out_dir/$::env(SKEW_STAGE).odb
write_def $::env(SKEW_DEF)
