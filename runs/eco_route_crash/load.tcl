# The routed block with the slow libraries and the project's routing layers
set platform $::env(FLOW_HOME)/platforms/asap7
read_db tiny_routed.odb
foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
  lassign [split $family _] name date
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_LVT_SS_nldm_${date}.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_sdc tiny.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc strip_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
