// AXI4-Lite slave
module regen_ctrl_axi (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        axi_idle_n,
  input  logic        core_idle_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_running,
  input  logic        core_busy,
  input  logic        irq_level
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        port_open;
  logic        core_open;
  logic        core_closing;
  logic        write_address_full;
  logic [15:0] write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        write_stale;
  logic        read_address_full;
  logic [15:0] read_address;
  logic        read_stale;
  logic        prefer_read;

  logic        write_pending;
  logic        read_pending;
  logic        start_write;
  logic        start_read;
  logic        issue;
  logic        complete;
  logic        abandon;
  logic        write_finish;
  logic        read_finish;
  logic        write_error;
  logic        read_error;

  // Open the ports from the synchronized reset levels
  // These two flops are cleared by idle_n rather than by the reset, so that the ports are closed
  // on the edge where a reset asserts and open in the first cycle after it ends.
  always_ff @(posedge axi_clk) begin
    port_open <= axi_idle_n;
    core_open <= axi_idle_n & core_idle_n;
  end

  assign s_axi_awready = core_open & ~write_address_full;
  assign s_axi_wready = port_open & ~write_data_full;
  assign s_axi_arready = core_open & ~read_address_full;
  assign core_closing = core_open & ~core_idle_n;

  // Choose the next access
  // An access that the core took before an AXI reset can still be running with no request, so a
  // new one waits for the core to go idle rather than for the acknowledge to fall.
  assign write_pending = write_address_full & write_data_full & ~s_axi_bvalid;
  assign read_pending = read_address_full & ~s_axi_rvalid;
  assign start_write = ~request & ~core_busy & write_pending & (~read_pending | ~prefer_read);
  assign start_read = ~request & ~core_busy & read_pending & ~start_write;
  assign issue = core_running & ((start_read & ~read_stale)
                              | (start_write & write_strobe_full & ~write_stale));

  // Finish the access in flight
  assign complete = request & acknowledge;
  assign abandon = request & ~acknowledge & ~core_running;

  // Answer locally on partial strobes, a stale address or a core in reset
  assign write_finish = (start_write & ~issue) | ((complete | abandon) & request_write);
  assign write_error = (start_write & ~issue) | abandon | response_error;
  assign read_finish = (start_read & ~issue) | ((complete | abandon) & ~request_write);
  assign read_error = (start_read & ~issue) | abandon | response_error;

  // Hold the write address and data
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_address_full <= 1'b0;
      write_address <= '0;
      write_data_full <= 1'b0;
      write_data <= '0;
      write_strobe_full <= 1'b0;
    end else begin
      if (s_axi_awvalid & s_axi_awready) begin
        write_address_full <= 1'b1;
        write_address <= s_axi_awaddr;
      end else if (s_axi_bvalid & s_axi_bready) begin
        write_address_full <= 1'b0;
      end

      if (s_axi_wvalid & s_axi_wready) begin
        write_data_full <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe_full <= s_axi_wstrb == 4'hF;
      end else if (s_axi_bvalid & s_axi_bready) begin
        write_data_full <= 1'b0;
      end
    end
  end

  // Hold the read address
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_address_full <= 1'b0;
      read_address <= '0;
    end else begin
      if (s_axi_arvalid & s_axi_arready) begin
        read_address_full <= 1'b1;
        read_address <= s_axi_araddr;
      end else if (s_axi_rvalid & s_axi_rready) begin
        read_address_full <= 1'b0;
      end
    end
  end

  // Mark the addresses taken before a core reset
  // An access that waits past the core reset must not reach the core when it leaves reset. A
  // write is accepted with its address, so this holds however late its data comes. A read held
  // before the closing edge is always settled within the shortest core reset, so only a read
  // taken on that edge is marked.
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_stale <= 1'b0;
      read_stale <= 1'b0;
    end else begin
      if (s_axi_bvalid & s_axi_bready) begin
        write_stale <= 1'b0;
      end else if (core_closing & (write_address_full | s_axi_awvalid)) begin
        write_stale <= 1'b1;
      end

      if (s_axi_rvalid & s_axi_rready) begin
        read_stale <= 1'b0;
      end else if (core_closing & s_axi_arvalid) begin
        read_stale <= 1'b1;
      end
    end
  end

  // Alternate between reads and writes
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      prefer_read <= 1'b0;
    end else if (start_write | start_read) begin
      prefer_read <= start_write;
    end
  end

  // Drive the request to the core
  // The request is cleared by idle_n rather than by the reset, so that it is low on the edge
  // where the AXI domain enters reset and the core never sees it change between edges.
  always_ff @(posedge axi_clk) begin
    if (!axi_idle_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (issue) begin
      request <= 1'b1;
      request_write <= start_write;
      request_address <= start_write ? write_address : read_address;
      request_data <= write_data;
    end else if (complete | abandon) begin
      request <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_finish) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Read response
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else if (read_finish) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axi_rdata <= read_error ? 32'd0 : response_data;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Interrupt
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
