# a setting that check_top_floorplan.py must refuse: signal routing on M8, which carries power only
set max_routing_layer M8
