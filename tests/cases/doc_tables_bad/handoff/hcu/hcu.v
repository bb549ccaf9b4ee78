// ==============================================================================
//  hcu.v  Top netlist of another build, doc_tables bad case
// ==============================================================================

module hcu (clk);
    input clk;
    hcu_slice u_slice_ne (.clk(clk));
endmodule
