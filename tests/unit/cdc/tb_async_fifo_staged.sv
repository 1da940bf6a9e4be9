// the same traffic and resets with the block RAM output stage
`define FIFO_OUTPUT_STAGE
`include "tb_async_fifo.sv"
