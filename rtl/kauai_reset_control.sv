// Reset handshake between the core and fabric clock domains.
module kauai_reset_control (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic scan_mode,
  output logic core_rst_n,        // core logic and the core sides of both FIFOs
  output logic fabric_reset,      // fabric reset as seen in the core domain
  output logic fab_rst_n          // fabric sides of both FIFOs
);

  logic core_request_n;
  logic fabric_core_n;
  logic closed_core;
  logic pending;
  logic in_reset;
  logic leaving;
  logic done;
  logic core_fabric_n;
  logic fabric_request_n;
  logic done_fabric;
  logic closed;
  logic armed;

  // CORE DOMAIN
  kauai_reset_sync u_core_request_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_request_n)
  );

  kauai_reset_sync u_fabric_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_core_n)
  );

  kauai_sync u_closed_sync (
    .clk (clk_core),
    .d   (closed),
    .q   (closed_core)
  );

  // A reset pulse of the minimum length can end before the fabric side has closed the ports,
  // so the request is held until the core logic has been in reset.
  assign leaving = in_reset & ~pending & core_request_n;

  always_ff @(posedge clk_core) begin
    pending <= ~core_request_n | (pending & ~in_reset);
    in_reset <= (pending & closed_core) | (in_reset & ~leaving);
    done <= leaving | (done & closed_core & ~in_reset);
  end

  assign core_rst_n = scan_mode ? rst_core_n : ~in_reset;
  assign fabric_reset = ~fabric_core_n;

  // FABRIC DOMAIN
  kauai_reset_sync u_core_fabric_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_fabric_n)
  );

  kauai_reset_sync u_fabric_request_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_request_n)
  );

  kauai_sync u_done_sync (
    .clk (clk_fab),
    .d   (done),
    .q   (done_fabric)
  );

  // The ports reopen on a rise of done seen after done was seen low with the ports closed.
  // The low may come before or after the release, because the core can finish its reset
  // before the fabric synchronizer has taken the release.
  always_ff @(posedge clk_fab) begin
    armed <= closed & (armed | ~done_fabric);
    closed <= ~core_fabric_n | (closed & ~(armed & done_fabric));
  end

  // The synchronized request closes the ports at the same edge at which closed rises, so the
  // core never sees closed before in_ready and out_valid are low.
  assign fab_rst_n = fabric_request_n & (scan_mode | (core_fabric_n & ~closed));

endmodule
