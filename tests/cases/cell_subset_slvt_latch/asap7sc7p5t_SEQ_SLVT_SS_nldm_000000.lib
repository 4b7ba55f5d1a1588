/* An SLVT latch under a family name that no subset rule knows */
library (subset_case_seq_slvt_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.29;
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
  }
  cell (LATCHx1_ASAP7_75t_SL) {
    area : 0.23;
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    latch (IQ,IQN) { enable : "CLK"; data_in : "D"; }
  }
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
}
