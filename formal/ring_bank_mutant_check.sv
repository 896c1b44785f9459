module ring_bank_mutant_check;

    // the miter's inputs are left open and made free by the job, so both copies take the same free inputs
    wire trigger;

    miter copies (.trigger(trigger));

    // outputs, macro pins and registers, equal in the first step and asserted equal after it
    always @(*) begin
        if ($initstate)
            assume (!trigger);
        else
            assert (!trigger);
    end

endmodule
