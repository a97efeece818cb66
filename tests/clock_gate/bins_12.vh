// Bin count of the 12-bin tile, read ahead of the RTL and the bench
`define PINTO_GAS_NUM_BINS 12
