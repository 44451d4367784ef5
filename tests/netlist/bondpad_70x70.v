// Bond pad, a layout cell with no function

`timescale 1ns / 1ps

module bondpad_70x70 (pad);
  inout pad;
endmodule
