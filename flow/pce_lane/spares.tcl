# Lane spare groups (plan, section Release 1.4 spare cells placed by the data flow): 18 groups anchored at the
# centres of the lane's register clusters, so that every register stands within 200 um of a group
set spare_group_count 18
set spare_clock_port clk
set spare_keepouts {}
set spare_reach_limit 200.0
# Cells of the worst setup paths after the trial placement, and how far groups stay from them
set spare_path_endpoints 200
set spare_path_margin 10.0
