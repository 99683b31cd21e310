// ----------------------------------------------------------------------------
// cell_stubs.sv  Ports of the proof cells, for the SystemVerilog reader
// ----------------------------------------------------------------------------

(* blackbox *)
module clock_source (
    output wire clock
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
endmodule
