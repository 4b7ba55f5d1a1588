# connection list of release 2.1's metal-only ECO, written by scripts/eco_patch.py (make eco2-logic-patch) from release 2.0's hand-off netlist, run eco2-4
connect	remap20426	Y	eco2__13279__old
connect	remap21746	Y	eco2__11763__old
connect	_63438_	Y	eco2__31075__old
connect	_72054_	Y	eco2__39691__old
connect	spare_09_inv_0	Y	eco2_n0
connect	spare_09_inv_0	A	_39777_
connect	spare_09_inv_1	Y	eco2_n1
connect	spare_09_inv_1	A	_23321_
connect	spare_42_inv_1	Y	eco2_n2
connect	spare_42_inv_1	A	eco2__31075__old
connect	spare_16_inv_0	Y	eco2_n3
connect	spare_16_inv_0	A	net15093
connect	spare_16_inv_1	Y	eco2_n4
connect	spare_16_inv_1	A	_10053_
connect	spare_11_inv_0	Y	eco2_n5
connect	spare_11_inv_0	A	_10131_
connect	spare_13_inv_1	Y	eco2_n6
connect	spare_13_inv_1	A	eco2__11763__old
connect	spare_42_inv_0	Y	eco2_n7
connect	spare_42_inv_0	A	eco2__13279__old
connect	spare_26_nor_1	Y	eco2_n8
connect	spare_26_nor_1	A	_06461_
connect	spare_26_nor_1	B	_01769_
connect	spare_09_nor_0	Y	eco2__72141__A
connect	spare_09_nor_0	A	eco2_n0
connect	spare_09_nor_0	B	eco2_n8
connect	spare_09_nand_0	Y	eco2_n9
connect	spare_09_nand_0	A	_11503_
connect	spare_09_nand_0	B	_24601_
connect	spare_09_nor_1	Y	eco2_n10
connect	spare_09_nor_1	A	eco2_n1
connect	spare_09_nor_1	B	eco2_n9
connect	spare_15_nor_0	Y	eco2_n11
connect	spare_15_nor_0	A	_39778_
connect	spare_15_nor_0	B	eco2_n10
connect	spare_11_nor_0	Y	eco2_n12
connect	spare_11_nor_0	A	net12492
connect	spare_11_nor_0	B	net12495
connect	spare_11_nor_1	Y	eco2_n13
connect	spare_11_nor_1	A	net17910
connect	spare_11_nor_1	B	eco2_n12
connect	spare_15_inv_1	Y	eco2_n14
connect	spare_15_inv_1	A	eco2_n13
connect	spare_15_nor_1	Y	eco2_n15
connect	spare_15_nor_1	A	eco2_n11
connect	spare_15_nor_1	B	eco2_n14
connect	spare_15_nand_1	Y	eco2_n16
connect	spare_15_nand_1	A	net11393
connect	spare_15_nand_1	B	eco2_n15
connect	spare_15_nand_0	Y	eco2_n17
connect	spare_15_nand_0	A	eco2__39691__old
connect	spare_15_nand_0	B	eco2_n16
connect	spare_15_inv_0	Y	_39691_
connect	spare_15_inv_0	A	eco2_n17
connect	spare_42_nor_1	Y	_31075_
connect	spare_42_nor_1	A	eco2_n2
connect	spare_42_nor_1	B	_08670_
connect	spare_16_nand_0	Y	eco2__45631__A
connect	spare_16_nand_0	A	eco2_n3
connect	spare_16_nand_0	B	_13279_
connect	spare_16_nor_1	Y	eco2_n18
connect	spare_16_nor_1	A	_11699_
connect	spare_16_nor_1	B	net13954
connect	spare_16_nor_0	Y	eco2_n19
connect	spare_16_nor_0	A	net7080
connect	spare_16_nor_0	B	net7105
connect	spare_13_nor_1	Y	eco2_n20
connect	spare_13_nor_1	A	eco2_n18
connect	spare_13_nor_1	B	eco2_n19
connect	spare_13_inv_0	Y	eco2_n21
connect	spare_13_inv_0	A	eco2_n20
connect	spare_16_nand_1	Y	eco2_n22
connect	spare_16_nand_1	A	_11699_
connect	spare_16_nand_1	B	net13954
connect	spare_06_nor_0	Y	eco2_n23
connect	spare_06_nor_0	A	_10068_
connect	spare_06_nor_0	B	_10060_
connect	spare_13_nand_0	Y	eco2_n24
connect	spare_13_nand_0	A	eco2_n22
connect	spare_13_nand_0	B	eco2_n23
connect	spare_13_nor_0	Y	eco2_n25
connect	spare_13_nor_0	A	_10152_
connect	spare_13_nor_0	B	eco2_n24
connect	spare_13_nand_1	Y	eco2_n26
connect	spare_13_nand_1	A	eco2_n21
connect	spare_13_nand_1	B	eco2_n25
connect	spare_42_nand_1	Y	eco2_n27
connect	spare_42_nand_1	A	_11659_
connect	spare_42_nand_1	B	eco2_n26
connect	spare_09_nand_1	Y	eco2_n28
connect	spare_09_nand_1	A	_11653_
connect	spare_09_nand_1	B	net17828
connect	spare_09_mux	Y	eco2_n29
connect	spare_09_mux	A1	eco2_n4
connect	spare_09_mux	A2	net4087
connect	spare_09_mux	B1	_11639_
connect	spare_09_mux	B2	_11752_
connect	spare_26_inv_1	Y	eco2_n30
connect	spare_26_inv_1	A	eco2_n29
connect	spare_42_nand_0	Y	eco2_n31
connect	spare_42_nand_0	A	eco2_n28
connect	spare_42_nand_0	B	eco2_n30
connect	spare_07_nor_0	Y	eco2_n32
connect	spare_07_nor_0	A	_16679_
connect	spare_07_nor_0	B	_10119_
connect	spare_07_nor_1	Y	eco2_n33
connect	spare_07_nor_1	A	_39685_
connect	spare_07_nor_1	B	eco2_n32
connect	spare_11_mux	Y	eco2_n34
connect	spare_11_mux	A1	net15214
connect	spare_11_mux	A2	net14117
connect	spare_11_mux	B1	net4976
connect	spare_11_mux	B2	_10105_
connect	spare_15_mux	Y	eco2_n35
connect	spare_15_mux	A1	net14752
connect	spare_15_mux	A2	_10074_
connect	spare_15_mux	B1	eco2_n5
connect	spare_15_mux	B2	_11684_
connect	spare_12_nor_1	Y	eco2_n36
connect	spare_12_nor_1	A	eco2_n34
connect	spare_12_nor_1	B	eco2_n35
connect	spare_12_nand_1	Y	eco2_n37
connect	spare_12_nand_1	A	eco2_n33
connect	spare_12_nand_1	B	eco2_n36
connect	spare_42_nor_0	Y	eco2_n38
connect	spare_42_nor_0	A	eco2_n31
connect	spare_42_nor_0	B	eco2_n37
connect	spare_27_nand_0	Y	eco2_n39
connect	spare_27_nand_0	A	eco2_n27
connect	spare_27_nand_0	B	eco2_n38
connect	spare_26_nor_0	Y	_11763_
connect	spare_26_nor_0	A	eco2_n6
connect	spare_26_nor_0	B	eco2_n39
connect	spare_22_nor_1	Y	eco2_n40
connect	spare_22_nor_1	A	_24601_
connect	spare_22_nor_1	B	_11621_
connect	spare_28_inv_1	Y	eco2__43979__A2
connect	spare_28_inv_1	A	eco2_n40
connect	spare_27_nor_1	Y	_13279_
connect	spare_27_nor_1	A	eco2_n7
connect	spare_27_nor_1	B	eco2_n39
connect	_43979_	A2	eco2__43979__A2
connect	_45631_	A	eco2__45631__A
connect	_72141_	A	eco2__72141__A
