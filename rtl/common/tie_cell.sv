// Constant bit from a kit tie cell, with the opposite tie cell placed beside it for a change in metal alone.
module tie_cell #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    (* dont_touch = "true" *)
    sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* dont_touch = "true" *)
    sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
