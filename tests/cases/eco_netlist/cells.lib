library (eco_cells) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(!A)" ;
    }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(!(A * B))" ;
    }
  }
  cell (XOR2xp5_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(A ^ B)" ;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK" ;
      next_state : "!D" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }
}
