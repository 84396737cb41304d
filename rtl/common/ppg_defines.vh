// Design-wide settings shared by the lane and the register file.
`ifndef PPG_DEFINES_VH
`define PPG_DEFINES_VH

`define PPG_FIR_TAPS 3

`endif
