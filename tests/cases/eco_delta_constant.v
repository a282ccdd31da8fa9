module constant_delta (
    input  a,
    output y,
    output tied
);

    assign y = !a;
    assign tied = a & !a;

endmodule
