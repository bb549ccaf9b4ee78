// ==============================================================================
//  final.v  Top netlist of a build, doc_tables bad case
// ==============================================================================

module hcu (clk);
    input clk;
    hcu_slice u_slice_nw (.clk(clk));
endmodule
