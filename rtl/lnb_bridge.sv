// ============================================================================
// lnb_bridge.sv : four-phase register access handshake
// ============================================================================

module lnb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_async,

  input  logic        capture_addr,
  input  logic [2:0]  capture_index,
  input  logic        capture_write,
  input  logic        capture_data,
  input  logic [31:0] capture_wdata,
  input  logic        request,
  output logic        core_up,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [2:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic [2:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        req;
  logic        ack_sync;
  logic        req_sync;
  logic        ack;
  logic        busy;
  logic        core_rst_n;
  logic        cut;

  // --------------------------------------------------------------------------
  // Fabric clock side
  // --------------------------------------------------------------------------

  // The synchronizer's output falls with rst_n at any time, so it is
  // registered once more before any use, and every hclk flop sees the
  // assertion at the same edge.
  lnb_rst_sync u_core_rst_sync (
    .clk         (hclk),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n)
  );

  always_ff @(posedge hclk) begin
    core_up <= core_rst_n;
  end

  always_ff @(posedge hclk) begin
    if (capture_addr) begin
      held_index <= capture_index;
      held_write <= capture_write;
    end
    if (capture_data) begin
      held_wdata <= capture_wdata;
    end
  end

  // The request rises one cycle after the write data is captured and only
  // if hresetn is still high at that edge; a new request also waits for the
  // acknowledge of the previous one to fall. A request cut by hresetn stays
  // up until its acknowledge, which no later transfer takes as its own.
  always_ff @(posedge hclk) begin
    if (!core_up) begin
      req <= 1'b0;
      cut <= 1'b0;
    end else if (req) begin
      if (ack_sync) begin
        req <= 1'b0;
        cut <= 1'b0;
      end else if (!hresetn) begin
        cut <= 1'b1;
      end
    end else if (hresetn && request && !ack_sync) begin
      req <= 1'b1;
      cut <= 1'b0;
    end
  end

  lnb_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign done = req & ack_sync & !cut;

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------
  lnb_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack     <= 1'b0;
      busy    <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      if (req_sync && !ack && !busy) begin
        busy    <= 1'b1;
        reg_req <= 1'b1;
      end
      if (reg_done) begin
        busy <= 1'b0;
        ack  <= 1'b1;
      end else if (!req_sync && ack) begin
        ack <= 1'b0;
      end
    end
  end

  // The copy of the held request and the response registers of lnb_regs
  // stay stable for the whole handshake, so they cross without
  // synchronizers. The response changes only with the next request.
  always_ff @(posedge clk) begin
    if (req_sync && !ack && !busy) begin
      reg_index <= held_index;
      reg_write <= held_write;
      reg_wdata <= held_wdata;
    end
  end

  assign done_error = reg_error;
  assign done_rdata = reg_rdata;

endmodule
