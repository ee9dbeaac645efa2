# Final database, DEF and netlist for the GDS, sign-off and the netlist checks

set build_dir $::env(FLOW_BUILD)
# The ECO stage's database, or another stage's when FLOW_FINAL_SOURCE names it
set source eco.odb
if {[info exists ::env(FLOW_FINAL_SOURCE)]} {
  set source $::env(FLOW_FINAL_SOURCE)
}
read_db $build_dir/$source

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/goldenrod_mmr.odb
write_def $final_dir/goldenrod_mmr.def
write_verilog $final_dir/goldenrod_mmr.v
write_verilog -include_pwr_gnd $final_dir/goldenrod_mmr_pg.v
