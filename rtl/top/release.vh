// Release build settings

`ifndef DETECTOR_RELEASE_VH
`define DETECTOR_RELEASE_VH

`define DETECTOR_ND            70
`define DETECTOR_RELEASE_MAJOR 1
`define DETECTOR_RELEASE_MINOR 2

`endif
