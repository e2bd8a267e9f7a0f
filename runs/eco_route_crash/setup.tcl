# Tiny ASAP7 block, placed and routed
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
  lassign [split $family _] name date
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_LVT_SS_nldm_${date}.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog tiny.v
link_design tiny
read_sdc tiny.sdc
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name x y} {cb0 3 3 cb1 14 14 r1 4 8 u1 8 8 r2 10 8 u4 14 8 r3 4 12 u2 9 16 u3 9.6 16} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -verbose 0
write_db tiny_routed.odb
