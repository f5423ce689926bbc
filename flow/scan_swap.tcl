source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [dict get $corner_libs slow] $macro_libs] { read_liberty $lib }
read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# The scan twin keeps the instance name and the clock, data and output nets. Its scan input stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> flop vt]} continue
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# LEFTOVERS
set plain [lmap inst [$block getInsts] {
  expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain] > 0} { error "flops without a scan twin: [lrange $plain 0 9]" }

# CHECKPOINT
write_db $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def
