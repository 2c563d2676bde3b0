// Scan shift testbench for a level's gate-level netlist
`timescale 1ns / 1ps
module scan_shift_tb;

  logic       clk;
  logic       scan_enable;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // Generated per level: the level's instance with its clocks, resets and scan ports
  `include "scan_shift_dut.svh"

  string stimulus_path;
  string response_path;
  int    stimulus;
  int    response;
  logic [7:0] bits;

  // Signals leave X at 1 ns rather than being set at time 0, so that every
  // level-sensitive cell model sees the event
  always begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  // Scan input changes 1 ns after the falling edge, and scan output is
  // sampled 1 ns before the rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "scan_shift_tb needs +stimulus= and +response=");
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0)
      $fatal(1, "can not open %s or %s", stimulus_path, response_path);
    #1;
    clk = 1'b0;
    scan_enable = 1'b1;
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      scan_in = bits;
      #3 $fwrite(response, "%b\n", scan_out);
      #7;
    end
    $fclose(response);
    $finish;
  end

endmodule
