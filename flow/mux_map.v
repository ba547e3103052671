module \$_MUX4_ (A, B, C, D, S, T, Y);
    input A, B, C, D, S, T;
    output Y;
    wire low, high;
    LUT4 #(.INIT(16'hCACA)) lut_low  (.A(A), .B(B), .C(S), .D(1'b0), .Z(low));
    LUT4 #(.INIT(16'hCACA)) lut_high (.A(C), .B(D), .C(S), .D(1'b0), .Z(high));
    PFUMX mux (.ALUT(high), .BLUT(low), .C0(T), .Z(Y));
endmodule

module \$_MUX8_ (A, B, C, D, E, F, G, H, S, T, U, Y);
    input A, B, C, D, E, F, G, H, S, T, U;
    output Y;
    wire [3:0] leaf;
    wire [1:0] half;
    LUT4 #(.INIT(16'hCACA)) lut0 (.A(A), .B(B), .C(S), .D(1'b0), .Z(leaf[0]));
    LUT4 #(.INIT(16'hCACA)) lut1 (.A(C), .B(D), .C(S), .D(1'b0), .Z(leaf[1]));
    LUT4 #(.INIT(16'hCACA)) lut2 (.A(E), .B(F), .C(S), .D(1'b0), .Z(leaf[2]));
    LUT4 #(.INIT(16'hCACA)) lut3 (.A(G), .B(H), .C(S), .D(1'b0), .Z(leaf[3]));
    PFUMX mux0 (.ALUT(leaf[1]), .BLUT(leaf[0]), .C0(T), .Z(half[0]));
    PFUMX mux1 (.ALUT(leaf[3]), .BLUT(leaf[2]), .C0(T), .Z(half[1]));
    L6MUX21 top (.D0(half[0]), .D1(half[1]), .SD(U), .Z(Y));
endmodule
