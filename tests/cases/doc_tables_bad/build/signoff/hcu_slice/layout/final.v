// ==============================================================================
//  final.v  Slice netlist of a build, doc_tables bad case
// ==============================================================================

module hcu_slice (clk);
    input clk;
endmodule
