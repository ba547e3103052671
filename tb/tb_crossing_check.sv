// Separation of a register that crosses between two PLL outputs from the edges that capture it.
module tb_crossing_check #(
  parameter integer INDEX     = 0,
  parameter integer WIDTH     = 1,
  parameter longint BEFORE_PS = 0,      // least time from a change to the capture edge
  parameter longint AFTER_PS  = 0       // least time from the capture edge to the next change
) (
  input wire             capture_clk,
  input wire             capture_enable,  // the capturing register loads at this edge
  input wire [WIDTH-1:0] launch,
  input wire             launch_valid     // the change is part of the transfer
);
  longint last_change;
  longint last_capture;

  initial begin
    last_change = -1;
    last_capture = -1;
    tb_l0du.crossing_captures[INDEX] = 0;
    tb_l0du.crossing_launches[INDEX] = 0;
    tb_l0du.crossing_failures[INDEX] = 0;
    tb_l0du.crossing_before[INDEX] = -1;
    tb_l0du.crossing_after[INDEX] = -1;
  end

  task automatic note_failure(input string message);
    tb_l0du.crossing_failures[INDEX] = tb_l0du.crossing_failures[INDEX] + 1;
    if (tb_l0du.crossing_failures[INDEX] <= 5)
      $display("[%0t] FAIL: crossing %s: %s", $time, tb_l0du.crossing_name[INDEX], message);
  endtask

  // A change and a capture in the same time step are caught in either order.
  always @(launch)
    if (launch_valid === 1'b1) begin
      tb_l0du.crossing_launches[INDEX] = tb_l0du.crossing_launches[INDEX] + 1;
      if (last_capture >= 0) begin
        if (tb_l0du.crossing_after[INDEX] < 0 || $time - last_capture < tb_l0du.crossing_after[INDEX])
          tb_l0du.crossing_after[INDEX] = $time - last_capture;
        if ($time - last_capture < AFTER_PS)
          note_failure($sformatf("launch changed %0d ps after its capture edge", $time - last_capture));
      end
      last_change = $time;
    end

  always @(posedge capture_clk)
    if (capture_enable === 1'b1) begin
      tb_l0du.crossing_captures[INDEX] = tb_l0du.crossing_captures[INDEX] + 1;
      if (last_change >= 0) begin
        if (tb_l0du.crossing_before[INDEX] < 0 || $time - last_change < tb_l0du.crossing_before[INDEX])
          tb_l0du.crossing_before[INDEX] = $time - last_change;
        if ($time - last_change < BEFORE_PS)
          note_failure($sformatf("launch changed %0d ps before its capture edge", $time - last_change));
      end
      last_capture = $time;
    end
endmodule
