// ============================================================================
// asap7_icg_formal.sv: latch-based clock gate for the proofs
// ============================================================================

// The enable latch is a true latch here, so that with multiclock on a gate
// whose CLK pin sees the inverted clock opens at the falling edge.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
