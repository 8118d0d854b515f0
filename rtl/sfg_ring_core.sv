// Register ring, core side

module sfg_ring_core
  import sfg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_rst_n,

  input  logic        transfer_request,
  input  transfer_t   transfer_data,
  output logic        transfer_ack,
  output logic        status_error,

  input  logic        framing_error_set,

  output logic [2:0]  step,
  output logic [11:0] clamp_lo,
  output logic [11:0] clamp_hi,
  output logic [11:0] engine_mask,
  output logic        settings_received,
  output logic        settings_changed
);

  logic ring_running;
  logic ring_in_reset;
  logic request_seen;
  logic request_fresh;
  logic take;
  logic framing_error;
  logic framing_error_next;

  sfg_sync u_request_sync (
    .clk(core_clk),
    .d  (transfer_request),
    .q  (request_seen)
  );

  // Watch the ring reset in this domain. The core can leave its reset while the ring's flops are
  // still in their power-up state, so it must not trust the request before the ring has reset.
  sfg_sync u_ring_reset_sync (
    .clk(core_clk),
    .d  (ring_rst_n),
    .q  (ring_running)
  );

  assign ring_in_reset = !ring_running;

  // Take only a request that rose after both resets, once the core has seen it low. The ring
  // holds the request low for at least two ring cycles after ring_rst_n rises, so the core always
  // sees it low. The acknowledge follows every request.
  always_ff @(posedge core_clk) begin
    if (core_reset || ring_in_reset)
      request_fresh <= 1'b0;
    else if (!request_seen)
      request_fresh <= 1'b1;
  end

  assign take = request_seen && !transfer_ack && request_fresh && !ring_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      transfer_ack <= 1'b0;
    else
      transfer_ack <= request_seen;
  end

  // Core copy of the settings
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step <= SETTINGS_RESET.step;
      clamp_lo <= SETTINGS_RESET.clamp_lo;
      clamp_hi <= SETTINGS_RESET.clamp_hi;
      engine_mask <= SETTINGS_RESET.engine_mask;
    end
    else if (take) begin
      step <= transfer_data.settings.step;
      clamp_lo <= transfer_data.settings.clamp_lo;
      clamp_hi <= transfer_data.settings.clamp_hi;
      engine_mask <= transfer_data.settings.engine_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settings_received <= 1'b0;
      settings_changed <= 1'b0;
    end
    else begin
      settings_received <= settings_received | take;
      settings_changed <= take;
    end
  end

  // Sticky framing error; a new error wins over a clear in the same cycle
  assign framing_error_next = framing_error_set | (framing_error & !(take && transfer_data.error_clear));

  always_ff @(posedge core_clk) begin
    if (core_reset)
      framing_error <= 1'b0;
    else
      framing_error <= framing_error_next;
  end

  // Return the flag with the acknowledge and hold it while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (core_reset)
      status_error <= 1'b0;
    else if (take)
      status_error <= framing_error_next;
  end

endmodule
