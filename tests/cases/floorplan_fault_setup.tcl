# a setting that check_floorplan.py must refuse: signal routing on M7, which the top keeps for itself
set max_routing_layer M7
