`define MLSE_STATES 8
