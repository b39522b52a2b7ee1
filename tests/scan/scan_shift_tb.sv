// Scan shift through every chain of a routed level, at the 10 ns shift clock
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 128;

  logic                  core_clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 core_clk = ~core_clk;

  string                 stimulus_path;
  string                 response_path;
  int                    stimulus;
  int                    response;
  int                    chains;
  int                    cycles;
  logic [MAX_CHAINS-1:0] pattern;

  // Each cycle the outputs are written before the next bit goes in, in the low
  // half of the clock, so that cycle L shows the bit sent L edges earlier.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are needed");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_path, response_path);
    end
    if ($fscanf(stimulus, "%d %d", chains, cycles) != 2 || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "scan_shift_tb: bad header in %s", stimulus_path);
    end

    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus, "%b", pattern) != 1) begin
        $fatal(1, "scan_shift_tb: stimulus ends at cycle %0d", cycle);
      end
      $fwrite(response, "%0d ", cycle);
      for (int chain = chains - 1; chain >= 0; chain--) begin
        $fwrite(response, "%b", scan_out[chain]);
      end
      $fwrite(response, "\n");
      scan_in = pattern;
      @(posedge core_clk);
      @(negedge core_clk);
    end
    $fclose(response);
    $display("scan_shift_tb: %0d cycles on %0d chains", cycles, chains);
    $finish;
  end

endmodule
