# GLOBALLY PLACED TOP
read_db $::env(RESULTS)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# TRIAL ROUTE
# A global route of a copy, without timing, on the top's signal layers. Nothing is written back.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -critical_nets_percentage 0 -congestion_report_file $::env(REPORT)
