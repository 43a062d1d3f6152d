// ============================================================================
// asap7_icg_model.sv: behavioral clock gate for simulation and proofs
// ============================================================================

// Local simulation and the mutant proofs only. Sign-off simulates the kit
// cell from its own views. The enable is a true latch, so that in the proofs
// a gate whose CLK pin sees the inverted clock opens at the falling edge.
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
