// Constant bit for the formal run, without the kit tie cells.
module tie_cell #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    assign value = VALUE;

endmodule
