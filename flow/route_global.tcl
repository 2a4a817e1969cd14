# Global route, judged for congestion before the clock tree
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/8_detail.odb
source $::env(FLOW_DIR)/timing.tcl

# Capacity held back for detailed routing
# These cuts are set in this stage only, because the placer reads them too and then swells cells and packs the rest.
# met1 keeps under half its tracks beside the cell pins and rails, and met2 loses about a third to pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose

write_db $::env(RESULTS)/9_route_global.odb
