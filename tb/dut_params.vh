// Design parameters for simulation

`ifndef TB_WEIGHT_FILE
`define TB_WEIGHT_FILE "data/classifier/weights_q12_words.hex"
`endif

`define DUT_PARAMETERS #(.WEIGHT_INIT_FILE(`TB_WEIGHT_FILE))
