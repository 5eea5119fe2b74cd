// ============================================================================
// spf_ready_select.v   Last 2:1 select of an output stage by ready
// ============================================================================

module spf_ready_select #(
    parameter WIDTH = 1
) (
    input  wire             ready,
    input  wire [WIDTH-1:0] when_ready,
    input  wire [WIDTH-1:0] when_held,
    output wire [WIDTH-1:0] next
);

    // Both candidates are kept wires, so that synthesis builds them from
    // registered state and the late ready input passes one select only.
    (* keep *) wire [WIDTH-1:0] ready_arm = when_ready;
    (* keep *) wire [WIDTH-1:0] held_arm  = when_held;

    assign next = ready ? ready_arm : held_arm;

endmodule
