library (cells) {
  cell (AND2) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (BUF) {
    area : 0.05;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (TIEHI) {
    area : 0.04;
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (DFF) {
    area : 0.3;
    ff (IQ,IQN) {
      next_state : "D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (RAM16X8) {
    area : 10;
    memory () {
      type : ram;
      address_width : 4;
      word_width : 8;
    }
    pin (CLK) {
      direction : input;
    }
  }
}
