// the same traffic and resets with a 12-bit pointer decoded over two cycles
`define SYNC_GRAY_SPLIT
`include "tb_sync_gray.sv"
