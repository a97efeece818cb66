// Bin count of the 16-bin derivative, read ahead of the RTL and the bench
`define PINTO_GAS_NUM_BINS 16
