source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/$::env(NETLIST_STAGE).odb

# Taps, fill and decap carry no logic and are left out.
set physical [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ? [$master getName] : [continue]}
}]
write_verilog -remove_cells $physical $::env(NETLIST)
