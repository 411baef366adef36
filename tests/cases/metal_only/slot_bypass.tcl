# rebuffer2222 bypassed by an inverter from each slot group, and a slot flop sampling its input
expect rebuffer2222 A _03917_
expect rebuffer2222 X net2222
expect spare_slot_s_00 D spare_slot_s_lo0
expect spare_slot_n_16 Y open
net slot_bypass_middle
connect spare_slot_s_16 A _03917_
connect spare_slot_s_16 Y slot_bypass_middle
connect spare_slot_n_16 A slot_bypass_middle
disconnect rebuffer2222 X
connect spare_slot_n_16 Y net2222
tie rebuffer2222 A slot_s low
connect spare_slot_s_00 D _03917_
