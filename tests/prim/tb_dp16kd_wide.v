`timescale 1ps/1ps
module tb_dp16kd_wide;
    // Inputs are left open, because the model must stop before the first edge.
    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) wide ();

    initial begin
        #1000;
        $display("PASS tb_dp16kd_wide");
        $finish;
    end
endmodule
