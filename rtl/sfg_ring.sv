// Register ring

module sfg_ring
  import sfg_pkg::*;
(
  input  logic      ring_clk,
  input  logic      ring_rst_n,
  input  logic      ring_shift,
  input  logic      ring_update,
  input  logic      ring_in,
  output logic      ring_out,
  output logic      ring_ready,

  output logic      transfer_request,
  output transfer_t transfer_data,
  input  logic      transfer_ack,
  input  logic      status_error
);

  logic ring_reset;
  logic ack_seen;
  logic [41:0] chain;
  logic update;
  settings_t settings;
  logic settings_change;
  logic loaded_current;
  logic applied_current;
  logic settings_applied;
  logic clear_request;
  logic clear_pending;
  logic captured_error;
  logic transfer_start;
  logic transfer_done;

  // Synchronize the reset and the acknowledge
  sfg_reset_sync u_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_reset)
  );

  sfg_sync u_ack_sync (
    .clk(ring_clk),
    .d  (transfer_ack),
    .q  (ack_seen)
  );

  assign ring_ready = ~ring_reset;
  assign ring_out = chain[0];
  assign update = ring_update && !ring_shift;

  // Shift, or capture the read-only fields
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      chain <= {3'b000, SETTINGS_RESET};
    else if (ring_shift)
      chain <= {ring_in, chain[41:1]};
    else
      chain[41:40] <= {settings_applied, captured_error};
  end

  // Apply the write fields
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      settings <= SETTINGS_RESET;
    else if (update)
      settings <= chain[38:0];
  end

  // Keep a clear request until a transfer takes it. A request made at the edge that starts a
  // transfer waits for the next one, because that transfer was loaded without it.
  assign clear_request = update && chain[39];

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      clear_pending <= 1'b0;
    else if (clear_request)
      clear_pending <= 1'b1;
    else if (transfer_start)
      clear_pending <= 1'b0;
  end

  // Four-phase handshake, restarted as soon as the acknowledge has fallen
  assign transfer_start = !transfer_request && !ack_seen && !ring_reset;
  assign transfer_done = transfer_request && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      transfer_request <= 1'b0;
    else if (transfer_start)
      transfer_request <= 1'b1;
    else if (transfer_done)
      transfer_request <= 1'b0;
  end

  // Load the crossing data with the request and hold it until the next one.
  // A ring reset leaves it alone, because the core may still be sampling it.
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      transfer_data.error_clear <= clear_pending;
      transfer_data.settings <= settings;
    end
  end

  // Flag an update that changes step, clamp_lo, clamp_hi or engine_mask
  assign settings_change = update && (settings_t'(chain[38:0]) != settings);

  // Track whether the transfer in flight carries the current settings. A changing
  // update wins at the edge that starts a transfer, because that transfer is
  // loaded with the settings from before the update.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      loaded_current <= 1'b0;
    else if (settings_change)
      loaded_current <= 1'b0;
    else if (transfer_start)
      loaded_current <= 1'b1;
  end

  // Track whether the last acknowledged transfer carries them
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      applied_current <= 1'b0;
    else if (settings_change)
      applied_current <= 1'b0;
    else if (transfer_done)
      applied_current <= loaded_current;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      captured_error <= 1'b0;
    else if (transfer_done)
      captured_error <= status_error;
  end

  // Read back 0 from the edge of a changing update
  assign settings_applied = applied_current && !settings_change;

endmodule
