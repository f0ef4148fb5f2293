// Coverage writer bound into the simulation top

module coverage_dump;

    import "DPI-C" function void coverage_dump_write();

    final coverage_dump_write();

endmodule
