# Trial connection list of the metal-only ECO
# It changes no function: spare group 06 in the fill band buffers one load
# of _13647_, takes over inverter _46019_, whose input is tied, and adds
# a NAND2 whose output drives nothing.
connect	spare_06_buf_0	A	_13647_
connect	spare_06_buf_0	Y	eco2_trial_buffered
connect	_46020_	B	eco2_trial_buffered
connect	spare_06_inv_0	A	_13650_
connect	_46019_	Y	eco2_trial_unloaded
connect	spare_06_inv_0	Y	_13656_
tie	_46019_	A
connect	spare_06_nand_0	A	_13675_
connect	spare_06_nand_0	B	_24062_
connect	spare_06_nand_0	Y	eco2_trial_dangling
