`timescale 1ps/1ps
module tb_delayg;
    integer errors = 0;

    reg  a = 1'b0;
    wire centred_z, user_z;

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) centred (.A(a), .Z(centred_z));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) user (.A(a), .Z(user_z));

    initial begin
        if (centred.taps !== 8'd39) begin
            errors = errors + 1;
            $display("ERROR: SCLK_CENTERED gives %0d taps, nextpnr-ecp5 writes 39", centred.taps);
        end
        if (user.taps !== 8'd10) begin
            errors = errors + 1;
            $display("ERROR: USER_DEFINED 10 gives %0d taps", user.taps);
        end

        repeat (4) begin
            #1000 a = !a;
            #1;
            if (centred_z !== a || user_z !== a) begin
                errors = errors + 1;
                $display("ERROR at %0t: outputs %b %b follow input %b", $time, centred_z, user_z, a);
            end
        end

        if (errors) $fatal(1, "FAIL tb_delayg: %0d errors", errors);
        $display("PASS tb_delayg");
        $finish;
    end
endmodule
