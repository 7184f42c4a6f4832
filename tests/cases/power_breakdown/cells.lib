/* cells.lib: cells of the power breakdown's test cases */
library (cases) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (SDFHx1_ASAP7_75t_SL) {
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
  }
}
