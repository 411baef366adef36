# The lane result change without its trailer bit 99 section, the edits of spare_g09_04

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
expect rebuffer2276 A _01426_
expect rebuffer2276 Y net2276
expect u_packer.p1_data[99]$_DFF_P_ D _03658_
expect spare_g09_00 RESET_B net9378
expect spare_g09_01 Q spare_g09_01_scan_q
expect spare_g09_01 D spare_g09_lo0
expect spare_g09_01 RESET_B spare_g09_hi0
expect spare_g09_03 GATE spare_g09_enable
expect spare_g09_08 X open
expect spare_g09_09 Y open
expect spare_g09_11 Y open
expect spare_g09_17 Y open
expect spare_g06_05 X open
expect spare_g06_08 X open
expect spare_g13_04 A1 spare_g13_lo0
expect spare_g04_04 A1 spare_g04_lo0
expect spare_g12_04 A1 spare_g12_lo0

# Header due, low while due, buffered out to the four lane groups
# _00645_ is the packer's decode of frame_seen and frame age 32, inverted.
net lane_result_due_n
connect spare_g09_08 A _00645_
connect spare_g09_08 X lane_result_due_n

# Lane 0's valid, buffered out to the other three lane groups
net lane_result_valid0
connect spare_g06_08 A _00342_
connect spare_g06_08 X lane_result_valid0

# Lane 0: sof on time
net lane_result_match0
connect spare_g06_05 A _00344_
connect spare_g06_05 B lane_result_due_n
connect spare_g06_05 X lane_result_match0

# Lanes 1 to 3: sof on time, and valid equal to lane 0's
# The mux passes the sof match while the valids agree and its tied-low input otherwise.
net lane_result_sof1
net lane_result_valid_diff1
net lane_result_match1
connect spare_g13_05 A _00397_
connect spare_g13_05 B lane_result_due_n
connect spare_g13_05 X lane_result_sof1
connect spare_g13_06 A _00395_
connect spare_g13_06 B lane_result_valid0
connect spare_g13_06 X lane_result_valid_diff1
connect spare_g13_04 A0 lane_result_sof1
connect spare_g13_04 S lane_result_valid_diff1
connect spare_g13_04 X lane_result_match1

net lane_result_sof2
net lane_result_valid_diff2
net lane_result_match2
connect spare_g04_05 A _00450_
connect spare_g04_05 B lane_result_due_n
connect spare_g04_05 X lane_result_sof2
connect spare_g04_06 A _00448_
connect spare_g04_06 B lane_result_valid0
connect spare_g04_06 X lane_result_valid_diff2
connect spare_g04_04 A0 lane_result_sof2
connect spare_g04_04 S lane_result_valid_diff2
connect spare_g04_04 X lane_result_match2

net lane_result_sof3
net lane_result_valid_diff3
net lane_result_match3
connect spare_g12_05 A _00503_
connect spare_g12_05 B lane_result_due_n
connect spare_g12_05 X lane_result_sof3
connect spare_g12_06 A _00501_
connect spare_g12_06 B lane_result_valid0
connect spare_g12_06 X lane_result_valid_diff3
connect spare_g12_04 A0 lane_result_sof3
connect spare_g12_04 S lane_result_valid_diff3
connect spare_g12_04 X lane_result_match3

# Event
net lane_result_event
connect spare_g09_09 A lane_result_match0
connect spare_g09_09 B lane_result_match1
connect spare_g09_09 C lane_result_match2
connect spare_g09_09 D lane_result_match3
connect spare_g09_09 Y lane_result_event

# Sticky flag on the slot group's second spare flop
# net2276 is the trailer-formed decode _01426_, inverted. The flop keeps its place and scan pins. Its reset
# moves from the group's tie-high net to the synchronized reset that the group's first flop already takes, and
# the group's clock gate takes its enable from the same net, so that the flop is clocked from the end of reset on.
net lane_result_next_n
net lane_result_next
connect spare_g09_11 A1 spare_g09_01_scan_q
connect spare_g09_11 A2 net2276
connect spare_g09_11 B1 lane_result_event
connect spare_g09_11 Y lane_result_next_n
connect spare_g09_17 A lane_result_next_n
connect spare_g09_17 Y lane_result_next
connect spare_g09_01 D lane_result_next
connect spare_g09_01 RESET_B net9378
connect spare_g09_03 GATE net9378
