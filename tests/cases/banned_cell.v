// Netlist with one banned buffer
module banned_cell (input in, output out);
    wire middle;
    sg13g2_buf_2 first (.A(in), .X(middle));
    sg13g2_buf_1 second (.A(middle), .X(out));
endmodule
