// Register file and core access port
module regen_ctrl_regs (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_idle_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        core_running,
  output logic        core_busy,
  output logic        irq_level,

  input  logic        clear_done,
  input  logic        window_active,
  input  logic        drain_active,
  input  logic        symbols_loaded,
  input  logic [3:0]  pending_strobes,
  input  logic [8:0]  seq_position,
  input  logic [8:0]  context_guard,
  input  logic [31:0] busy_cycles,
  input  logic [31:0] window_count,
  input  logic        window_done_event,
  input  logic        drain_done_event,
  input  logic        overrun_event,
  input  logic        saturation_event,
  output logic [8:0]  path_count,

  input  logic        sequencer_path_read,
  input  logic        sequencer_context_read,
  output logic        table_request,
  output logic        table_select,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [63:0] table_write_data,
  input  logic [63:0] path_read_data,
  input  logic [63:0] context_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5247_0001;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] INDEX_PATH_COUNT = 4'd4;
  localparam logic [3:0] INDEX_SEQ_POSITION = 4'd5;
  localparam logic [3:0] INDEX_CONTEXT_GUARD = 4'd6;
  localparam logic [3:0] INDEX_BUSY_CYCLES = 4'd7;
  localparam logic [3:0] INDEX_REFUSED_COUNT = 4'd8;
  localparam logic [3:0] INDEX_WINDOW_COUNT = 4'd9;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_TABLE_WAIT,
    ACCESS_RESPOND,
    ACCESS_RELEASE
  } access_state_t;

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_REGISTER,
    KIND_STAGING,
    KIND_TABLE_WRITE,
    KIND_TABLE_READ
  } access_kind_t;

  access_state_t access_state;
  access_kind_t  access_kind;
  access_kind_t  request_kind;
  logic          access_write;
  logic [3:0]    access_register;
  logic          access_path;
  logic [7:0]    access_index;
  logic          access_high;
  logic [31:0]   access_data;
  logic [31:0]   staging;
  logic          staged;
  logic [1:0]    table_wait;

  logic          request_seen;
  logic          mid_edge;
  logic          commit_edge;

  logic [4:0]    irq_status;
  logic [4:0]    irq_enable;
  logic [4:0]    irq_set;
  logic [4:0]    irq_clear;
  logic [15:0]   refused_count;
  logic [31:0]   register_read_data;

  logic          register_space;
  logic          register_writable;
  logic          table_space;
  logic          access_start;
  logic          table_free;
  logic          write_refused;
  logic          register_commit;
  logic          register_write_commit;
  logic          staging_commit;
  logic          error_commit;
  logic          table_write_commit;
  logic          refuse_commit;
  logic          table_read_issue;
  logic          table_data_ready;
  logic          respond_commit;
  logic          answer;

  // Decode the request address
  assign register_space = request_address[15:6] == 10'd0 && request_address[5:2] <= INDEX_WINDOW_COUNT;
  assign register_writable = request_address[5:2] == INDEX_IRQ_STATUS
                          || request_address[5:2] == INDEX_IRQ_ENABLE
                          || request_address[5:2] == INDEX_PATH_COUNT;
  assign table_space = request_address[15:11] == 5'b00010 || request_address[15:11] == 5'b00100;

  always_comb begin
    if (request_address[1:0] != 2'b00) begin
      request_kind = KIND_ERROR;
    end else if (register_space && request_write && !register_writable) begin
      request_kind = KIND_ERROR;
    end else if (register_space) begin
      request_kind = KIND_REGISTER;
    end else if (table_space) begin
      if (!request_write) begin
        request_kind = KIND_TABLE_READ;
      end else if (request_address[2] && staged) begin
        request_kind = KIND_TABLE_WRITE;
      end else if (request_address[2]) begin
        request_kind = KIND_ERROR;
      end else begin
        request_kind = KIND_STAGING;
      end
    end else begin
      request_kind = KIND_ERROR;
    end
  end

  // Track the AXI clock phase
  // The request only changes on axi_clk edges, so the clk edge after a change is the middle
  // one of an axi_clk cycle. Answers are given on middle edges only, so that the AXI side
  // samples every acknowledge before a core reset can clear it.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen <= 1'b0;
      mid_edge <= 1'b0;
    end else begin
      request_seen <= request;
      mid_edge <= (request ^ request_seen) ? 1'b0 : ~mid_edge;
    end
  end

  assign commit_edge = mid_edge & core_idle_n;

  // Execute the access
  assign access_start = access_state == ACCESS_IDLE && request && !acknowledge && core_idle_n;
  assign table_free = access_path ? ~sequencer_path_read : ~sequencer_context_read;
  assign write_refused = window_active
                       & (access_path ? ({1'b0, access_index} >= seq_position)
                                      : ({1'b0, access_index} >= context_guard));

  assign register_commit = access_state == ACCESS_EXECUTE && access_kind == KIND_REGISTER && commit_edge;
  assign register_write_commit = register_commit & access_write;
  assign staging_commit = access_state == ACCESS_EXECUTE && access_kind == KIND_STAGING && commit_edge;
  assign error_commit = access_state == ACCESS_EXECUTE && access_kind == KIND_ERROR && commit_edge;
  assign table_write_commit = access_state == ACCESS_EXECUTE && access_kind == KIND_TABLE_WRITE
                           && commit_edge && table_free;
  assign refuse_commit = table_write_commit & write_refused;
  assign table_read_issue = access_state == ACCESS_EXECUTE && access_kind == KIND_TABLE_READ
                         && core_idle_n && table_free;
  assign table_data_ready = access_state == ACCESS_TABLE_WAIT && table_wait == 2'd2;
  assign respond_commit = access_state == ACCESS_RESPOND && commit_edge;
  assign answer = register_commit | staging_commit | error_commit | table_write_commit | respond_commit;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_state <= ACCESS_IDLE;
      access_kind <= KIND_ERROR;
      access_write <= 1'b0;
      access_register <= '0;
      access_path <= 1'b0;
      access_index <= '0;
      access_high <= 1'b0;
      access_data <= '0;
      table_wait <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_EXECUTE;
            access_kind <= request_kind;
            access_write <= request_write;
            access_register <= request_address[5:2];
            access_path <= request_address[13];
            access_index <= request_address[10:3];
            access_high <= request_address[2];
            access_data <= request_data;
          end
        end
        ACCESS_EXECUTE: begin
          if (answer) begin
            access_state <= ACCESS_RELEASE;
          end else if (table_read_issue) begin
            access_state <= ACCESS_TABLE_WAIT;
          end
          table_wait <= '0;
        end
        ACCESS_TABLE_WAIT: begin
          table_wait <= table_wait + 2'd1;
          if (table_data_ready) begin
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RESPOND: begin
          if (respond_commit) begin
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Request the table
  assign table_request = (table_write_commit & ~write_refused) | table_read_issue;
  assign table_select = access_path;
  assign table_write = access_kind == KIND_TABLE_WRITE;
  assign table_index = access_index;
  assign table_write_data = {access_data, staging};

  // Select the register read data
  always_comb begin
    case (access_register)
      INDEX_ID: register_read_data = BLOCK_ID;
      INDEX_STATUS: register_read_data = {20'd0, pending_strobes, 4'd0, symbols_loaded, drain_active,
                                          window_active, clear_done};
      INDEX_IRQ_STATUS: register_read_data = {27'd0, irq_status};
      INDEX_IRQ_ENABLE: register_read_data = {27'd0, irq_enable};
      INDEX_PATH_COUNT: register_read_data = {23'd0, path_count};
      INDEX_SEQ_POSITION: register_read_data = {23'd0, seq_position};
      INDEX_CONTEXT_GUARD: register_read_data = {23'd0, context_guard};
      INDEX_BUSY_CYCLES: register_read_data = busy_cycles;
      INDEX_REFUSED_COUNT: register_read_data = {16'd0, refused_count};
      INDEX_WINDOW_COUNT: register_read_data = window_count;
      default: register_read_data = 32'd0;
    endcase
  end

  // Answer the AXI side
  // These flops cross to axi_clk, so they are cleared by idle_n and not by the reset.
  always_ff @(posedge clk) begin
    if (!core_idle_n) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      core_running <= 1'b0;
      core_busy <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      core_running <= 1'b1;
      irq_level <= |(irq_status & irq_enable);

      if (access_start) begin
        core_busy <= 1'b1;
      end else if (access_state == ACCESS_RELEASE) begin
        core_busy <= 1'b0;
      end

      if (answer) begin
        acknowledge <= 1'b1;
        response_error <= error_commit | refuse_commit;
      end else if (access_state == ACCESS_RELEASE && !request) begin
        acknowledge <= 1'b0;
      end

      if (access_state == ACCESS_EXECUTE && access_kind == KIND_REGISTER) begin
        response_data <= register_read_data;
      end else if (table_data_ready) begin
        if (access_path) begin
          response_data <= access_high ? path_read_data[63:32] : path_read_data[31:0];
        end else begin
          response_data <= access_high ? context_read_data[63:32] : context_read_data[31:0];
        end
      end
    end
  end

  // Write the registers
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      irq_enable <= '0;
      path_count <= '0;
      staging <= '0;
      staged <= 1'b0;
    end else begin
      if (register_write_commit && access_register == INDEX_IRQ_ENABLE) begin
        irq_enable <= access_data[4:0];
      end

      if (register_write_commit && access_register == INDEX_PATH_COUNT) begin
        path_count <= (access_data[8] && access_data[7:0] != 8'd0) ? 9'd256 : access_data[8:0];
      end

      if (staging_commit) begin
        staging <= access_data;
        staged <= 1'b1;
      end
    end
  end

  // Collect the interrupt events
  assign irq_set = {saturation_event, refuse_commit, overrun_event, drain_done_event, window_done_event};
  assign irq_clear = (register_write_commit && access_register == INDEX_IRQ_STATUS) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Count refused writes
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      refused_count <= '0;
    end else if (refuse_commit && refused_count != 16'hFFFF) begin
      refused_count <= refused_count + 16'd1;
    end
  end

endmodule
