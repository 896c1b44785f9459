// a gated bank, with its gate held open, keeps its value in every cycle that
// follows an edge at which the gate's enable was low. closing the gate at
// such an edge therefore changes nothing.
module gate_hold #(
    parameter integer WIDTH = 1
) (
    input             clk,
    input             load,
    input [WIDTH-1:0] state
);

    reg             started = 1'b0;
    reg             load_q;
    reg [WIDTH-1:0] state_q;

    always @(posedge clk) begin
        started <= 1'b1;
        load_q <= load;
        state_q <= state;
    end

    always @(*)
        if (started && !load_q)
            assert (state == state_q);

endmodule
