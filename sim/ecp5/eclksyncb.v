`timescale 1ps/1ps
// Behavioural model of the ECP5 edge clock synchronizer.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  // STOP gates the clock low at once. The real cell stops it on a clean
  // low phase, which the model does not reproduce.
  assign ECLKO = ECLKI & ~STOP;
endmodule
