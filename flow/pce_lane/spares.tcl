# Lane spare groups (plan, section Release 1.4 spare cells placed by the data flow): 18 groups anchored at the
# centres of the lane's register clusters, so that every register stands within 200 um of a group
set spare_group_count 18
set spare_clock_port clk
set spare_keepouts {}
set spare_reach_limit 200.0
# The groups stand so that every register of the trial placement is within this share of the limit. The final
# placement and the repairs move registers too, and at three quarters one register ended 0.1 um beyond the limit.
# At 0.72 the farthest register ended 193.7 um from its group, at 0.70 186.4 um.
set spare_cover_share 0.70
# Cells of the worst setup paths after the trial placement, and how far groups stay from them
set spare_path_endpoints 200
set spare_path_margin 10.0
