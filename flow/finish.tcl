# Fill, supplies, and the final database, DEF, netlist, parasitics and GDS

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint 5_6_repair
set_propagated_clock [all_clocks]

filler_placement $fill_masters
check_placement -verbose

# Fill and every cell added since the power grid take their supplies here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_masters $out/6_final.v

# Extraction drops the router's patches, so it comes after the database and the DEF.
source flow/extract.tcl
extract_routed $out/6_final.spef
source flow/reports.tcl
write_stage_reports final

# GDS from the DEF, with the kit's cell layouts under their own names. The macros have no
# layout and stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set gds_files [lmap flavour $flavours {string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}

# Hardened blocks by their final abstract and GDS. Their own macros stay empty too.
set block_gds_files {}
set empty_cells $::env(MACROS)
foreach block $::env(BLOCKS) {
  lappend lefs build/$block/$::env(BLOCK_VIEWS)/$block.lef
  lappend block_gds_files build/$block/6_final.gds
  lappend empty_cells {*}$block_macros($block)
}
exec klayout -zz -r flow/stream.py \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd def_file=$out/6_final.def -rd top_cell=$level \
  -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] -rd block_gds_files=[join $block_gds_files ,] \
  -rd empty_cells=[join $empty_cells ,] -rd out_file=$out/6_final.gds >@ stdout 2>@ stderr
