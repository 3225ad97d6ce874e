# Writes a database's layout and connectivity as DEF, for stage_hashes.sh: two databases with equal
# DEF hold the same cells, placement, nets and wires, whatever order their tables were filled in.
read_db $::env(INPUT)
write_def $::env(OUTPUT)
