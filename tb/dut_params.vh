// Design parameters for simulation

`ifndef TB_WEIGHT_FILE
`define TB_WEIGHT_FILE "data/classifier/weights_q12_words.hex"
`endif

// The release header is found through the testbench folder, which every
// simulation build puts on its include path.
`include "../rtl/top/release.vh"

`define DUT_PARAMETERS #(.ND(`DETECTOR_ND), .RELEASE_MAJOR(`DETECTOR_RELEASE_MAJOR), \
    .RELEASE_MINOR(`DETECTOR_RELEASE_MINOR), .WEIGHT_INIT_FILE(`TB_WEIGHT_FILE))
