// Functional views of the SG13G2 pad cells on amasya_chip, with their supply pins

module sg13g2_IOPadIn (
  input  iovdd,
  input  iovss,
  input  vdd,
  input  vss,
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  iovdd,
  input  iovss,
  input  vdd,
  input  vss,
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (
  input  iovdd,
  input  iovss,
  input  vdd,
  input  vss,
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (
  input iovdd,
  input iovss,
  input vdd,
  input vss
);
endmodule

module sg13g2_IOPadVss (
  input iovdd,
  input iovss,
  input vdd,
  input vss
);
endmodule

module sg13g2_IOPadIOVdd (
  input iovdd,
  input iovss,
  input vdd,
  input vss
);
endmodule

module sg13g2_IOPadIOVss (
  input iovdd,
  input iovss,
  input vdd,
  input vss
);
endmodule
