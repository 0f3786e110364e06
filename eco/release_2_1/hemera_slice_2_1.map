# Spare cells of groups 21 and 11 and the pin that moves, on release 2.0's slice database
# Each line connects INSTANCE/PIN to NET. A net named eco_* is new, every other net is found in the database.
# _05747_ is high at 0x00, 0x05 and 0x0C and _05751_ low at 0x01 to 0x04 (the decode behind reg_served), _05755_ is
# low where next_index[2:1] is 01 and _14370_ high where in_start is low and next_index[0] high. The mark enters at
# B1 of _41424_, which drives forward_data[1]: _05862_ is low where in_data[1] passes, so B1 takes the NOR of the
# passed bit and the mark. forward_data[1] and frame_match, which reach their loads on Metal5, keep their wires, and
# the gates sit near frame_match's register, on spare cells whose outputs no other net's Metal2 covers.

# Byte 3 of a frame to an address not implemented
spare_21_2 A _14370_
spare_21_2 B _05751_
spare_21_2 Y eco_low_mapped_n
spare_21_4 A eco_low_mapped_n
spare_21_4 B _05747_
spare_21_4 Y eco_low_unmapped
spare_21_1 A eco_low_unmapped
spare_21_1 Y eco_low_unmapped_n
spare_21_5 A eco_low_unmapped_n
spare_21_5 B _05755_
spare_21_5 Y eco_unmapped_byte_3

# Status bit [1], passed or marked, into the driver of forward_data[1]
spare_21_0 A _05862_
spare_21_0 Y eco_pass_1
spare_11_6 A1 u_registers.u_node.frame_match
spare_11_6 A2 eco_unmapped_byte_3
spare_11_6 B1 eco_pass_1
spare_11_6 Y eco_pass_1_n
_41424_ B1 eco_pass_1_n
