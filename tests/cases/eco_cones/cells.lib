/* Small cell set for the ECO cone tests */
library (eco_fixture) {
  type (pair) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (NAND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A B)"; }
  }
  cell (OR2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (XOR2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A ^ B)"; }
  }
  cell (FA) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
    pin (CON) { direction : output; function : "(!A * !B) + (!A * !CI) + (!B * !CI)"; }
    pin (SN) { direction : output; function : "(A' ^ B) ^ CI"; }
  }
  cell (TIELO) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (TIEHI) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (DFF) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFF) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , \
               L H - : - : H , \
               H - - : - : N ";
    }
    pin (IQ) { direction : internal; internal_node : "IQ"; }
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; state_function : "CLK & IQ"; }
  }
  cell (RAM) {
    pin (clk) { direction : input; clock : true; }
    pin (we) { direction : input; }
    bus (addr) { bus_type : pair; direction : input; }
    bus (wd) { bus_type : pair; direction : input; }
    bus (rd) { bus_type : pair; direction : output; }
  }
  cell (FILL) {
  }
}
