# Frozen table of release 1.1's ECO
# Written by scripts/eco_frozen.py from the ECO's change report; 126 swept gates.

[frozen]
start = "$build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New flops and the new clock gate join the clock tree
  "u_ctrl.g_counter[4].*",
  "u_fill.finished*",
  "u_fill.held_before*",
  "u_fill.line_drop*",
  "u_fill.armed_end*",
  "u_fill.drop_pending*",
  # Gates of the old read select of u_ctrl.core_rdata, swept once they drove nothing
  "_53800_",
  "_53801_",
  "_59280_",
  "_59281_",
  "_59282_",
  "_59283_",
  "_59284_",
  "_59287_",
  "_59288_",
  "_59289_",
  "_59290_",
  "_59291_",
  "_59292_",
  "_59293_",
  "_59294_",
  "_59295_",
  "_59296_",
  "_59297_",
  "_59298_",
  "_59299_",
  "_59300_",
  "_59301_",
  "_59303_",
  "_59304_",
  "_59305_",
  "_59306_",
  "_59307_",
  "_59308_",
  "_59309_",
  "_59310_",
  "_59311_",
  "_59313_",
  "_59314_",
  "_59315_",
  "_59316_",
  "_59317_",
  "_59318_",
  "_59319_",
  "_59320_",
  "_59322_",
  "_59323_",
  "_59324_",
  "_59325_",
  "_59326_",
  "_59327_",
  "_59329_",
  "_59330_",
  "_59331_",
  "_59332_",
  "_59333_",
  "_59334_",
  "_59335_",
  "_59336_",
  "_59337_",
  "_59338_",
  "_59339_",
  "_59342_",
  "_59343_",
  "_59344_",
  "_59345_",
  "_59346_",
  "_59347_",
  "_59348_",
  "_59351_",
  "_59352_",
  "_59353_",
  "_59354_",
  "_59355_",
  "_59356_",
  "_59357_",
  "_59358_",
  "_59359_",
  "_59360_",
  "_59361_",
  "_59364_",
  "_59365_",
  "_59366_",
  "_59367_",
  "_59368_",
  "_59369_",
  "_59370_",
  "_59371_",
  "_59372_",
  "_59373_",
  "_59374_",
  "_59375_",
  "_59378_",
  "_59379_",
  "_59380_",
  "_59381_",
  "_59382_",
  "_59383_",
  "_59384_",
  "_59387_",
  "_59388_",
  "_59389_",
  "_59390_",
  "_59391_",
  "_59392_",
  "_59393_",
  "_59394_",
  "_59395_",
  "_59396_",
  "_59397_",
  "_59400_",
  "_59401_",
  "_59402_",
  "_59403_",
  "_59404_",
  "_59405_",
  "_59406_",
  "_59407_",
  "_59408_",
  "_59409_",
  "_59410_",
  "_59411_",
  "_59414_",
  "_59415_",
  "_59416_",
  "_59417_",
  "_59418_",
  "_59419_",
  "_59420_",
  "_59423_",
  "_59424_",
  "_59425_",
]
reason = "release 1.1 adds the dropped-line counter: its flops and clock gate join the tree, and the released read select of u_ctrl.core_rdata is replaced by the resynthesized one"
