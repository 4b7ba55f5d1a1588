# Trial connection list of the all-layer ECO
# It changes no function: a new buffer in the fill band takes over one load
# of _13647_, beside the load, and a new NAND2 whose output drives nothing
# loads _13675_ and _24062_ between their drivers.
cell	eco2_trial_buf	BUFx2_ASAP7_75t_R	19.0	10.7
connect	eco2_trial_buf	A	_13647_
connect	eco2_trial_buf	Y	eco2_trial_buffered
connect	_46020_	B	eco2_trial_buffered
cell	eco2_trial_nand	NAND2xp5_ASAP7_75t_R	16.5	15.5
connect	eco2_trial_nand	A	_13675_
connect	eco2_trial_nand	B	_24062_
connect	eco2_trial_nand	Y	eco2_trial_dangling
