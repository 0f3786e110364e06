# Spare cells of groups 9, 6 and 15 and the pins that move, on release 2.0's top database
# Each line connects INSTANCE/PIN to NET. A net named eco_* is new, every other net is found in the database.
# _09460_ is high at every address that node 0 does not implement (the decode behind mapped), _09453_ is low where
# next_index[2:1] is 01, _07056_ high where in_start is low and next_index[0] high, and _09450_ is frame_match
# inverted. The node's logic sits near group 9 and its output register near group 6, and only spare cells whose
# outputs no other net's Metal2 covers are used.

# Byte 3 of a frame to an address not implemented
# The multiplexer selects _09460_ where _07056_ is high and _07056_ itself, low, elsewhere, so it gives their AND
# without a tie.
spare_9_2 A _09450_
spare_9_2 B _09453_
spare_9_2 Y eco_match_byte_high
spare_9_4 S _07056_
spare_9_4 A0 _07056_
spare_9_4 A1 _09460_
spare_9_4 X eco_unmapped_low

# Status bit [1] into its output register
spare_6_3 A1 eco_match_byte_high
spare_6_3 A2 eco_unmapped_low
spare_6_3 B1 u_registers.u_node.forward_data\[1\]
spare_6_3 Y eco_status_1_n
spare_6_0 A eco_status_1_n
spare_6_0 Y eco_status_1
u_registers.u_node.out_data\[1\]$_DFF_PN0_ D eco_status_1

# REVISION bit 0 high
# Synthesis shares one product of the low tie and the REVISION decode among the seven low bits, so bit 0 takes the
# address decode instead: _06642_ is low at 0x0D alone, and _07053_ is the term of bit 0's read data that enters the
# NOR _27265_, which now takes it ORed with 0x0D. The cells of that decode are packed too tightly to reach a pin
# between them again, and the NOR's input is the one that stands clear.
spare_15_0 A _06642_
spare_15_0 Y eco_revision_select
spare_15_2 A _07053_
spare_15_2 B eco_revision_select
spare_15_2 Y eco_revision_0_n
spare_9_0 A eco_revision_0_n
spare_9_0 Y eco_revision_0
_27265_ D eco_revision_0
