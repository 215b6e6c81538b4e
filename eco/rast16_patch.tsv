# Revision 2 on release 4.1's routed database, derived in the specification
# (section Revision 2 in metal), 11 spare gates from groups 14, 08 and 12.
# action	instance	pin	net
# COMMIT WRITE HELD OFF WHILE DRAINED
disconnect	spare_14_nand2_0	A	spare_14_low
connect	spare_14_nand2_0	A	_031842_
disconnect	spare_14_nand2_0	B	spare_14_low
connect	spare_14_nand2_0	B	_011823_
connect	spare_14_nand2_0	Y	eco_commit_write_n
disconnect	spare_14_inv_0	A	spare_14_low
connect	spare_14_inv_0	A	eco_commit_write_n
connect	spare_14_inv_0	Y	eco_commit_write
disconnect	_096646_	A2	_031842_
connect	_096646_	A2	eco_commit_write
disconnect	_085540_	B2	_031842_
connect	_085540_	B2	eco_commit_write
disconnect	_085388_	B1	_031842_
connect	_085388_	B1	eco_commit_write
# ERROR FOR A COMMIT WRITE WHILE DRAINED
disconnect	spare_14_inv_1	A	spare_14_low
connect	spare_14_inv_1	A	_011823_
connect	spare_14_inv_1	Y	eco_drained_seen
disconnect	spare_14_nand2_1	A	spare_14_low
connect	spare_14_nand2_1	A	_031795_
disconnect	spare_14_nand2_1	B	spare_14_low
connect	spare_14_nand2_1	B	_018380_
connect	spare_14_nand2_1	Y	eco_commit_word_n
disconnect	spare_08_nand2_0	A	spare_08_low
connect	spare_08_nand2_0	A	_018654_
disconnect	spare_08_nand2_0	B	spare_08_low
connect	spare_08_nand2_0	B	eco_drained_seen
connect	spare_08_nand2_0	Y	eco_write_drained_n
disconnect	spare_08_oai22	A1	spare_08_low
connect	spare_08_oai22	A1	eco_commit_word_n
disconnect	spare_08_oai22	A2	spare_08_low
connect	spare_08_oai22	A2	eco_write_drained_n
disconnect	spare_08_oai22	B1	spare_08_low
connect	spare_08_oai22	B1	_018698_
disconnect	spare_08_oai22	B2	spare_08_low
connect	spare_08_oai22	B2	_018698_
connect	spare_08_oai22	Y	eco_access_error
disconnect	spare_08_inv_0	A	spare_08_low
connect	spare_08_inv_0	A	eco_access_error
connect	spare_08_inv_0	Y	eco_access_ok
disconnect	_085420_	A2	_018698_
connect	_085420_	A2	eco_access_ok
# INFO REVISION 2
disconnect	spare_12_nand2_0	A	spare_12_low
connect	spare_12_nand2_0	A	_041321_
disconnect	spare_12_nand2_0	B	spare_12_low
connect	spare_12_nand2_0	B	_018648_
connect	spare_12_nand2_0	Y	eco_read8_n
disconnect	spare_12_inv_0	A	spare_12_low
connect	spare_12_inv_0	A	eco_read8_n
connect	spare_12_inv_0	Y	eco_read8
disconnect	_093674_	A3	_041321_
connect	_093674_	A3	eco_read8
disconnect	spare_12_inv_1	A	spare_12_low
connect	spare_12_inv_1	A	_018687_
connect	spare_12_inv_1	Y	eco_read9_n
disconnect	spare_12_nand2_1	A	spare_12_low
connect	spare_12_nand2_1	A	eco_read9_n
disconnect	spare_12_nand2_1	B	spare_12_low
connect	spare_12_nand2_1	B	_018648_
connect	spare_12_nand2_1	Y	eco_read9
disconnect	_085365_	B2	_018687_
connect	_085365_	B2	eco_read9
