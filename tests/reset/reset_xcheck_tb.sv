// Four-state reset of riu_top from an unknown start: control outputs known after reset
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import riu_pkg::*;

  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 4;
  localparam int RUN_CYCLES = 320;
  localparam int TOP_CONTROLS = 7;
  localparam int SLICE_CONTROLS = 6;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam int STATUS_SWEEP_DONE = 5;

  // ports, every input known from the start
  logic                   core_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   wr0_valid = 1'b0;
  logic [127:0]           wr0_data = '0;
  logic                   wr0_ready;
  logic                   wr1_valid = 1'b0;
  logic [127:0]           wr1_data = '0;
  logic                   wr1_ready;
  logic                   fence_valid = 1'b0;
  logic [63:0]            fence_data = '0;
  logic                   fence_ready;
  logic                   flit_valid;
  logic [255:0]           flit_data;
  logic                   flit_credit = 1'b0;
  logic                   ack_valid = 1'b0;
  logic [63:0]            ack_data = '0;
  logic                   ack_ready;
  logic                   cmpl_valid;
  logic [63:0]            cmpl_data;
  logic                   cmpl_ready = 1'b1;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  riu_top dut (.*);

  always #0.625 core_clk = ~core_clk;

  // control outputs and the data that must be known with them
  string top_names [TOP_CONTROLS] = '{"wr0_ready", "wr1_ready", "fence_ready", "ack_ready",
                                      "flit_valid", "cmpl_valid", "reg_ack"};
  string slice_names [SLICE_CONTROLS] = '{"sweep_done", "dir_valid", "rb_ack",
                                          "flit_valid", "flit_done", "flit_last"};
  logic [TOP_CONTROLS-1:0]               top_control;
  logic [SLICES-1:0][SLICE_CONTROLS-1:0] slice_control;
  logic [SLICES-1:0]                     slice_data_unknown;
  logic                                  top_data_unknown;

  assign top_control = {reg_ack, cmpl_valid, flit_valid, ack_ready, fence_ready, wr1_ready, wr0_ready};
  assign top_data_unknown = (flit_valid === 1'b1 && $isunknown(flit_data))
                          | (cmpl_valid === 1'b1 && $isunknown(cmpl_data))
                          | (reg_ack === 1'b1 && $isunknown(reg_rdata));

  `define SLICE_PROBE(index, name) \
    assign slice_control[index] = {name.flit_last, name.flit_done, name.flit_valid, \
                                   name.rb_ack, name.dir_valid, name.sweep_done}; \
    assign slice_data_unknown[index] = (name.dir_valid === 1'b1 && $isunknown(name.dir_entry)) \
                                     | (name.rb_ack === 1'b1 && $isunknown(name.rb_rdata)) \
                                     | (name.flit_valid === 1'b1 && $isunknown(name.flit_data)) \
                                     | (name.flit_done === 1'b1 && $isunknown(name.flit_data[2:1]));

  `SLICE_PROBE(0, dut.u_slice0)
  `SLICE_PROBE(1, dut.u_slice1)
  `SLICE_PROBE(2, dut.u_slice2)
  `SLICE_PROBE(3, dut.u_slice3)

  // Edges are counted from the fall of rst_n. Each output's last unknown
  // sample is kept, so the run can say from which edge it was known.
  int edge_count = -UNKNOWN_CYCLES;
  int errors = 0;
  int top_last_unknown [TOP_CONTROLS];
  int slice_last_unknown [SLICES][SLICE_CONTROLS];
  int last_sample;
  bit released = 1'b0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $error("reset_xcheck: edge %0d after rst_n fell: %s", edge_count, message);
    end
  endtask

  function automatic string known_from(input int last_unknown);
    if (last_unknown == last_sample) begin
      return "still unknown at the end";
    end
    return $sformatf("known from edge %0d", last_unknown + 1);
  endfunction

  always @(negedge core_clk) begin
    last_sample = edge_count;
    for (int index = 0; index < TOP_CONTROLS; index++) begin
      if ($isunknown(top_control[index])) begin
        top_last_unknown[index] = edge_count;
        if (edge_count >= CHECK_FROM) begin
          fail($sformatf("%s is %b", top_names[index], top_control[index]));
        end
      end else if (edge_count >= CHECK_FROM && !released && top_control[index]) begin
        fail($sformatf("%s is high in reset", top_names[index]));
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < SLICE_CONTROLS; index++) begin
        if ($isunknown(slice_control[slice][index])) begin
          slice_last_unknown[slice][index] = edge_count;
          if (edge_count >= CHECK_FROM) begin
            fail($sformatf("u_slice%0d.%s is %b", slice, slice_names[index], slice_control[slice][index]));
          end
        end
      end
      if (edge_count >= CHECK_FROM && slice_data_unknown[slice]) begin
        fail($sformatf("u_slice%0d has unknown data under a valid", slice));
      end
    end
    if (edge_count >= CHECK_FROM && top_data_unknown) begin
      fail("unknown data under a valid at the top");
    end
  end

  // reset, the sweep, then one register read
  initial begin
    for (int index = 0; index < TOP_CONTROLS; index++) begin
      top_last_unknown[index] = -UNKNOWN_CYCLES - 1;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < SLICE_CONTROLS; index++) begin
        slice_last_unknown[slice][index] = -UNKNOWN_CYCLES - 1;
      end
    end

    repeat (UNKNOWN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    released = 1'b1;

    repeat (RUN_CYCLES) @(negedge core_clk);
    if ({wr0_ready, wr1_ready, fence_ready, ack_ready} !== 4'b1111) begin
      fail($sformatf("ready outputs %b after the sweep", {wr0_ready, wr1_ready, fence_ready, ack_ready}));
    end

    reg_req = 1'b1;
    reg_addr = REG_STATUS;
    for (int wait_cycle = 0; wait_cycle < 20 && reg_ack !== 1'b1; wait_cycle++) begin
      @(negedge core_clk);
    end
    if (reg_ack !== 1'b1) begin
      fail("no acknowledgment of a STATUS read");
    end else if (reg_rdata[STATUS_SWEEP_DONE] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after the sweep", reg_rdata));
    end
    reg_req = 1'b0;
    repeat (8) @(negedge core_clk);

    $display("reset_xcheck: rst_n low for %0d cycles, checked from edge %0d after its fall to edge %0d",
             RESET_CYCLES, CHECK_FROM, edge_count);
    for (int index = 0; index < TOP_CONTROLS; index++) begin
      $display("reset_xcheck: %s %s", top_names[index], known_from(top_last_unknown[index]));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < SLICE_CONTROLS; index++) begin
        $display("reset_xcheck: u_slice%0d.%s %s", slice, slice_names[index],
                 known_from(slice_last_unknown[slice][index]));
      end
    end
    if (errors == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL, %0d unknown or wrong samples", errors);
    end
    $finish;
  end

endmodule
