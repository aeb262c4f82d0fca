// Register ring stop with one core transfer at a time.
//
// Every frame passes through one register. A request whose hop count is zero belongs to this stop and
// starts a four-phase request and acknowledge handshake into the core domain, whose logic answers with
// core_done. A write is acknowledged on the ring at once, and a read frees its slot and returns its
// response in a later idle slot. Each side sees the other's reset through a synchronizer. The stop puts the
// logic behind it into reset only after its ring side has seen a core reset and the last write that it
// acknowledged has been performed, and a ring reset leaves the core side to finish and return to idle.
module weq_ring_stop
  import weq_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              core_logic_rst_n,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  output logic              core_req,
  output logic              core_we,
  output logic [ADDR_W-1:0] core_addr,
  output logic [DATA_W-1:0] core_wdata,
  input  logic              core_done,
  input  logic [DATA_W-1:0] core_rdata
);

  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;
  localparam logic [2:0] HOP_LAST = 3'd7;

  // Reset of the logic behind the stop
  // The ring side sees the core reset up to three ring cycles late (44 core cycles), and accepts and
  // acknowledges writes until then. The core side and the registers and memories behind it therefore
  // enter reset LOGIC_DELAY core cycles after the stop's own core reset, once that last write has been
  // performed. They leave reset with it. The stretch of the core reset at the top keeps it low for at
  // least 64 cycles, so the delayed reset still lasts a few cycles.
  localparam logic [5:0] LOGIC_DELAY = 6'd60;

  logic [5:0] logic_delay_count;
  logic logic_delay_done;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      logic_delay_count <= 6'd0;
      logic_delay_done <= 1'b0;
    end else if (logic_delay_count != LOGIC_DELAY) begin
      logic_delay_count <= logic_delay_count + 6'd1;
    end else begin
      logic_delay_done <= 1'b1;
    end
  end

  assign core_logic_rst_n = core_rst_n | ~logic_delay_done;

  // frame fields
  logic [1:0] in_cmd;
  logic [2:0] in_hop;
  logic [ADDR_W-1:0] in_addr;
  logic [DATA_W-1:0] in_data;

  assign in_cmd = ring_in_data[47:46];
  assign in_hop = ring_in_data[44:42];
  assign in_addr = ring_in_data[41:32];
  assign in_data = ring_in_data[31:0];

  // crossings
  // The synchronizers have no reset of their own, so each side sees the other's true state as soon as its
  // own reset ends.
  logic request;
  logic ack;
  logic ack_seen;
  logic core_up;
  logic request_seen;
  logic ring_up;

  weq_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_seen)
  );

  weq_sync u_core_up_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  weq_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  weq_sync u_ring_up_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(ring_up)
  );

  // frame decode
  logic is_request;
  logic is_response;
  logic is_idle;
  logic owned;
  logic busy;
  logic accept;
  logic response_pending;
  logic response_refused;
  logic insert;

  assign is_request = ring_in_valid & ((in_cmd == CMD_WRITE) | (in_cmd == CMD_READ));
  assign is_response = ring_in_valid & (in_cmd == CMD_RESPONSE);
  assign is_idle = ~ring_in_valid | (in_cmd == CMD_IDLE);
  assign owned = is_request & (in_hop == 3'd0);
  assign busy = request | ack_seen | response_pending;
  assign accept = owned & ~busy & core_up;
  assign insert = is_idle & response_pending;

  // held transfer
  logic held_we;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_data;
  logic [DATA_W-1:0] core_result;

  // next frame
  logic next_valid;
  logic [RING_W-1:0] next_data;

  always_comb begin
    next_valid = ring_in_valid;
    next_data = ring_in_data;
    if (is_request & ~owned) begin
      next_data[44:42] = in_hop - 3'd1;
    end else if (accept & (in_cmd == CMD_WRITE)) begin
      next_data[47:42] = {CMD_RESPONSE, 1'b0, 3'd0};
    end else if (accept) begin
      next_valid = 1'b0;
      next_data[47:46] = CMD_IDLE;
    end else if (owned) begin
      next_data[47:42] = {CMD_RESPONSE, 1'b1, 3'd0};
    end else if (is_response & (in_hop != HOP_LAST)) begin
      next_data[44:42] = in_hop + 3'd1;
    end else if (insert) begin
      next_valid = 1'b1;
      next_data = {CMD_RESPONSE, response_refused, 3'd0, held_addr, held_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

  // ring side of the handshake
  // A read that the core has not answered when its reset is seen returns a refused response, so the
  // requester never waits for a read that will not come.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      response_pending <= 1'b0;
      response_refused <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (request & ~core_up) begin
        request <= 1'b0;
        response_pending <= ~held_we;
        response_refused <= 1'b1;
      end else if (request & ack_seen) begin
        request <= 1'b0;
        response_pending <= ~held_we;
        response_refused <= 1'b0;
      end else if (insert) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_we <= in_cmd == CMD_WRITE;
      held_addr <= in_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_data <= in_data;
    end else if (request & core_up & ack_seen & ~held_we) begin
      held_data <= core_result;
    end
  end

  // core side of the handshake
  // After a reset of either side the core side waits to see the request low before it takes one, so a
  // request raised before the reset is never served twice.
  logic armed;
  logic start;

  assign start = armed & ring_up & request_seen & ~core_req & ~ack;

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_up) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // An access that a ring reset interrupts raises the acknowledge at once and keeps it until the core
  // logic finishes, so the ring side stays busy instead of reading it as the answer to a new request.
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      core_req <= 1'b0;
      ack <= 1'b0;
    end else if (start) begin
      core_req <= 1'b1;
    end else if (core_req & core_done) begin
      core_req <= 1'b0;
      ack <= 1'b1;
    end else if (core_req & ~ring_up) begin
      ack <= 1'b1;
    end else if (~core_req & ~request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      core_we <= held_we;
      core_addr <= held_addr;
      core_wdata <= held_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_req & core_done) begin
      core_result <= core_rdata;
    end
  end

  // handshake rules
  // The registers start anywhere at power-up, so each rule waits for a first reset of its domain.
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  core_done_in_access: assert property (@(posedge core_clk) disable iff (!core_logic_rst_n || !core_reset_seen)
    core_done |-> core_req);
  request_fields_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_reset_seen)
    request & $past(request) |-> $stable(held_we) & $stable(held_addr) & $stable(held_data));

endmodule
