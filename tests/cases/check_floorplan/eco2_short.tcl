# The lane result change without its trailer bit 99 section, the edits of spare_slot_s_03

# Connections as released
expect u_lane0 res_valid _00342_
expect u_lane0 res_sof _00344_
expect u_lane1 res_valid _00395_
expect u_lane1 res_sof _00397_
expect u_lane2 res_valid _00448_
expect u_lane2 res_sof _00450_
expect u_lane3 res_valid _00501_
expect u_lane3 res_sof _00503_
expect _07145_ X _00645_
expect rebuffer2281 A _01426_
expect rebuffer2281 Y net2281
expect u_packer.p1_data[99]$_DFF_P_ D _03658_
expect rebuffer7423 X net7390
expect spare_slot_s_00 Q spare_slot_s_00_scan_q
expect spare_slot_s_00 D spare_slot_s_lo0
expect spare_slot_s_00 RESET_B spare_slot_s_hi0
expect spare_slot_s_07 X open
expect spare_slot_s_08 Y open
expect spare_slot_s_10 Y open
expect spare_slot_s_17 Y open
expect spare_lane0_04 X open
expect spare_lane0_07 X open
expect spare_lane1_03 A1 spare_lane1_lo0
expect spare_lane2_03 A1 spare_lane2_lo0
expect spare_lane3_03 A1 spare_lane3_lo0

# Header due, low while due, buffered out to the four lane groups
# _00645_ is the packer's decode of frame_seen and frame age 32, inverted.
net lane_result_due_n
connect spare_slot_s_07 A _00645_
connect spare_slot_s_07 X lane_result_due_n

# Lane 0's valid, buffered out to the other three lane groups
net lane_result_valid0
connect spare_lane0_07 A _00342_
connect spare_lane0_07 X lane_result_valid0

# Lane 0: sof on time
net lane_result_match0
connect spare_lane0_04 A _00344_
connect spare_lane0_04 B lane_result_due_n
connect spare_lane0_04 X lane_result_match0

# Lanes 1 to 3: sof on time, and valid equal to lane 0's
# The mux passes the sof match while the valids agree and its tied-low input otherwise.
net lane_result_sof1
net lane_result_valid_diff1
net lane_result_match1
connect spare_lane1_04 A _00397_
connect spare_lane1_04 B lane_result_due_n
connect spare_lane1_04 X lane_result_sof1
connect spare_lane1_05 A _00395_
connect spare_lane1_05 B lane_result_valid0
connect spare_lane1_05 X lane_result_valid_diff1
connect spare_lane1_03 A0 lane_result_sof1
connect spare_lane1_03 S lane_result_valid_diff1
connect spare_lane1_03 X lane_result_match1

net lane_result_sof2
net lane_result_valid_diff2
net lane_result_match2
connect spare_lane2_04 A _00450_
connect spare_lane2_04 B lane_result_due_n
connect spare_lane2_04 X lane_result_sof2
connect spare_lane2_05 A _00448_
connect spare_lane2_05 B lane_result_valid0
connect spare_lane2_05 X lane_result_valid_diff2
connect spare_lane2_03 A0 lane_result_sof2
connect spare_lane2_03 S lane_result_valid_diff2
connect spare_lane2_03 X lane_result_match2

net lane_result_sof3
net lane_result_valid_diff3
net lane_result_match3
connect spare_lane3_04 A _00503_
connect spare_lane3_04 B lane_result_due_n
connect spare_lane3_04 X lane_result_sof3
connect spare_lane3_05 A _00501_
connect spare_lane3_05 B lane_result_valid0
connect spare_lane3_05 X lane_result_valid_diff3
connect spare_lane3_03 A0 lane_result_sof3
connect spare_lane3_03 S lane_result_valid_diff3
connect spare_lane3_03 X lane_result_match3

# Event
net lane_result_event
connect spare_slot_s_08 A lane_result_match0
connect spare_slot_s_08 B lane_result_match1
connect spare_slot_s_08 C lane_result_match2
connect spare_slot_s_08 D lane_result_match3
connect spare_slot_s_08 Y lane_result_event

# Sticky flag on the slot group's first spare flop
# net2281 is the trailer-formed decode _01426_, inverted. The flop keeps its clock, scan pins and place,
# and its reset moves from the group's tie-high net to the synchronized reset.
net lane_result_next_n
net lane_result_next
connect spare_slot_s_10 A1 spare_slot_s_00_scan_q
connect spare_slot_s_10 A2 net2281
connect spare_slot_s_10 B1 lane_result_event
connect spare_slot_s_10 Y lane_result_next_n
connect spare_slot_s_17 A lane_result_next_n
connect spare_slot_s_17 Y lane_result_next
connect spare_slot_s_00 D lane_result_next
connect spare_slot_s_00 RESET_B net7390
