source flow/settings.tcl
source flow/parasitics.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
write_corner_spefs $::env(STAGE_DIR)
