module ich_error (
  input  [39:0] pixel,
  input  [39:0] entry,
  output [11:0] error
);

  wire [10:0] diff0;
  wire [10:0] diff1;
  wire [10:0] diff2;
  wire [10:0] diff3;
  wire [9:0] mag0;
  wire [9:0] mag1;
  wire [9:0] mag2;
  wire [9:0] mag3;
  wire [2:0] negatives;

  assign diff0 = {1'b0, pixel[9:0]} - {1'b0, entry[9:0]};
  assign diff1 = {1'b0, pixel[19:10]} - {1'b0, entry[19:10]};
  assign diff2 = {1'b0, pixel[29:20]} - {1'b0, entry[29:20]};
  assign diff3 = {1'b0, pixel[39:30]} - {1'b0, entry[39:30]};

  // one's complement here, the four +1 terms go into the sum
  assign mag0 = diff0[9:0] ^ {10{diff0[10]}};
  assign mag1 = diff1[9:0] ^ {10{diff1[10]}};
  assign mag2 = diff2[9:0] ^ {10{diff2[10]}};
  assign mag3 = diff3[9:0] ^ {10{diff3[10]}};
  assign negatives = {2'd0, diff0[10]} + {2'd0, diff1[10]} + {2'd0, diff2[10]} + {2'd0, diff3[10]};

  assign error = {2'd0, mag0} + {2'd0, mag1} + {2'd0, mag2} + {2'd0, mag3} + {9'd0, negatives};

endmodule
