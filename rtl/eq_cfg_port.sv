// Register port, four-phase on cfg_clk with the access performed in clk.
// The cfg_clk half samples cfg_req, holds address, write flag and data from the first
// cycle the request is seen, and raises cfg_ack with cfg_rdata once the clk half
// acknowledges. The clk half offers the access until the register file reports it done,
// and is reset only by cfg_rst_n, so a compute reset merely delays the access.

module eq_cfg_port (
  // cfg_clk domain
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clk domain
  input  logic        clk,
  input  logic        compute_rst_n,
  output logic        access_valid,
  output logic [11:0] access_addr,
  output logic        access_we,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic port_rst_n;
  logic request_held;
  logic request;
  logic acknowledge_seen;
  logic clk_rst_n;
  logic request_seen;
  logic acknowledge;
  logic [31:0] read_hold;

  // reset synchronizers
  eq_sync #(.WIDTH(1)) u_port_rst_sync (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (port_rst_n)
  );

  eq_sync #(.WIDTH(1)) u_clk_rst_sync (
    .clk      (clk),
    .async_in (cfg_rst_n),
    .sync_out (clk_rst_n)
  );

  // handshake synchronizers
  eq_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  eq_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // cfg_clk half
  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      request_held <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_held <= cfg_req;

      if (request_held && !request && !cfg_ack && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_hold;
      end

      if (cfg_ack && !request_held) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The holding registers load in the same edge as request, and clk uses them only after
  // two synchronizer flops, so they are stable for at least one clk cycle before use.
  always_ff @(posedge cfg_clk) begin
    if (request_held && !request && !cfg_ack && !acknowledge_seen) begin
      access_addr <= cfg_addr;
      access_we <= cfg_we;
      access_wdata <= cfg_wdata;
    end
  end

  // clk half
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid && access_done) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      read_hold <= access_we ? '0 : access_rdata;
    end
  end

  // A compute reset holds the access back, and it is offered again once the reset ends.
  assign access_valid = clk_rst_n && request_seen && !acknowledge && compute_rst_n;

endmodule
