// Register port in the leg. A request is registered as it arrives and runs down
// a fixed five-stage pipeline, so every access but a DIR_CMD write is
// acknowledged in cycle R+5. Slice counters are read over each slice's own
// read-back bus, timed so that the value returned is the one held at the start
// of R+3. A DIR_CMD write sends one directory item to the ingress and is
// acknowledged when the slice reports it done.
module riu_regs
  import riu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   sweep_done,

  input  logic                                reg_req,
  input  logic                                reg_we,
  input  logic [13:0]                         reg_word,
  input  logic [29:0]                         reg_wdata,
  output logic                                reg_ack,
  output logic [31:0]                         reg_rdata,

  input  logic [1:0]                          open_epoch,
  input  logic [2:0]                          closed_count,
  input  logic [EPOCHS-1:0][COUNT_BITS-1:0]   outstanding,
  input  logic                                ack_underflow,
  input  logic                                ack_not_closed,
  input  logic                                credit_overflow,

  output logic                                dir_issue,
  output logic [1:0]                          dir_kind,
  output logic [1:0]                          dir_slice,
  output logic                                dir_way,
  output logic [SET_BITS-1:0]                 dir_set,
  output logic [ENTRY_BITS-1:0]               dir_entry,
  input  logic [SLICES-1:0]                   dir_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   dir_result,

  output logic [SLICES-1:0]                   rb_req,
  output logic [1:0]                          rb_addr,
  input  logic [SLICES-1:0]                   rb_ack,
  input  logic [SLICES-1:0][31:0]             rb_rdata
);

  // word addresses
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_STATUS = 14'h0001;
  localparam logic [13:0] WORD_ERROR = 14'h0002;
  localparam logic [11:0] WORD_OUTSTANDING = 12'h001;
  localparam logic [13:0] WORD_ENTRY_LO = 14'h0008;
  localparam logic [13:0] WORD_ENTRY_HI = 14'h0009;
  localparam logic [13:0] WORD_DIR_CMD = 14'h000A;
  localparam logic [9:0]  WORD_COUNTERS = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h5249_5501;

  logic swept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= &sweep_done;
    end
  end

  // request capture
  logic        stage1;
  logic        stage2;
  logic        stage3;
  logic        stage4;
  logic        dir_waiting;
  logic        dir_issued;
  logic        idle;
  logic        request_write;
  logic [13:0] request_word;
  logic [29:0] request_data;

  assign idle = ~(stage1 | stage2 | stage3 | stage4 | reg_ack | dir_waiting | dir_issued);

  always_ff @(posedge core_clk) begin
    if (idle) begin
      request_write <= reg_we;
      request_word <= reg_word;
      request_data <= reg_wdata;
    end
  end

  // decode in R+1
  logic       counter_hit;
  logic [1:0] counter_slice;
  logic       write_error;
  logic       write_entry_lo;
  logic       write_entry_hi;
  logic       write_dir_cmd;

  assign counter_hit = request_word[13:4] == WORD_COUNTERS;
  assign counter_slice = request_word[3:2];
  assign write_error = stage1 && request_write && request_word == WORD_ERROR;
  assign write_entry_lo = stage1 && request_write && request_word == WORD_ENTRY_LO;
  assign write_entry_hi = stage1 && request_write && request_word == WORD_ENTRY_HI;
  assign write_dir_cmd = stage1 && request_write && request_word == WORD_DIR_CMD;

  // spine registers
  logic [2:0]          error;
  logic [29:0]         entry_lo;
  logic [15:0]         entry_hi;
  logic                dir_operation;
  logic                dir_done;

  assign dir_kind = dir_operation ? ITEM_DIR_WRITE : ITEM_DIR_READ;
  assign dir_entry = {entry_hi, entry_lo};
  assign dir_done = dir_issued & dir_valid[dir_slice];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error <= '0;
      entry_lo <= '0;
      entry_hi <= '0;
      dir_set <= '0;
      dir_way <= 1'b0;
      dir_slice <= '0;
      dir_operation <= 1'b0;
    end else begin
      error <= (error & ~({3{write_error}} & request_data[2:0])) | {credit_overflow, ack_not_closed, ack_underflow};
      if (write_entry_lo) begin
        entry_lo <= request_data[29:0];
      end else if (dir_done && !dir_operation) begin
        entry_lo <= dir_result[dir_slice][29:0];
      end
      if (write_entry_hi) begin
        entry_hi <= request_data[15:0];
      end else if (dir_done && !dir_operation) begin
        entry_hi <= dir_result[dir_slice][45:30];
      end
      if (write_dir_cmd) begin
        dir_set <= request_data[7:0];
        dir_way <= request_data[8];
        dir_slice <= request_data[10:9];
        dir_operation <= request_data[12];
      end
    end
  end

  // read data of spine registers, sampled in R+1
  logic [31:0] local_value;
  logic [31:0] local_data;
  logic        counter_read;
  logic [1:0]  read_slice;

  always_comb begin
    local_value = '0;
    case (request_word)
      WORD_ID: local_value = ID_VALUE;
      WORD_STATUS: local_value = {26'b0, swept, closed_count, open_epoch};
      WORD_ERROR: local_value = {29'b0, error};
      WORD_ENTRY_LO: local_value = {2'b0, entry_lo};
      WORD_ENTRY_HI: local_value = {16'b0, entry_hi};
      WORD_DIR_CMD: local_value = {19'b0, dir_operation, 1'b0, dir_slice, dir_way, dir_set};
      default: begin
        if (request_word[13:2] == WORD_OUTSTANDING) begin
          local_value = {17'b0, outstanding[request_word[1:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (stage1) begin
      counter_read <= counter_hit & ~request_write;
      read_slice <= counter_slice;
      local_data <= request_write ? '0 : local_value;
    end
  end

  // pipeline, counter read-back and acknowledge
  logic [31:0] read_value;

  assign read_value = counter_read ? ({32{rb_ack[read_slice]}} & rb_rdata[read_slice]) : local_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      dir_waiting <= 1'b0;
      dir_issued <= 1'b0;
      dir_issue <= 1'b0;
      rb_req <= '0;
      rb_addr <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      stage1 <= reg_req & idle;
      stage2 <= stage1 & ~write_dir_cmd;
      stage3 <= stage2;
      stage4 <= stage3;
      dir_waiting <= write_dir_cmd | (dir_waiting & ~swept);
      dir_issued <= (dir_waiting & swept) | (dir_issued & ~dir_done);
      dir_issue <= dir_waiting & swept;
      rb_req <= {SLICES{stage1 & counter_hit & ~request_write}} & (SLICES'(1) << counter_slice);
      rb_addr <= request_word[1:0];
      reg_ack <= stage4 | dir_done;
      reg_rdata <= {32{stage4}} & read_value;
    end
  end

endmodule
