source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)

# SPARES
# A metal-only change names the spares that it used in its change list.
set used {}
if {[info exists ::env(CHANGES)]} {
  set used [spare_used_list $::env(CHANGES)]
}
spare_check final $used

# VIEWS
write_db $out/creek.odb
write_def $out/creek.def
write_verilog $out/creek.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/creek_lvs.v

# GDS
# KLayout reads the LEF files relative to the DEF's folder, so the technology file is written
# there with relative paths; from anywhere else the signal vias are lost with only a warning.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend gds_files $kit/sg13g2_sram/gds/$master.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $out/klayout.lyt --lef-files $tech_lef $cell_lef {*}$macro_lefs --reference-dir $out \
  --map-files $platform_dir/sg13g2.map
set env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=creek -rd in_def=$out/creek.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/creek.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "gds: $out/creek.gds, [file size $out/creek.gds] bytes"
