// Status crossing from clk to pclk by snapshot and toggle.
//
// The clk side takes a snapshot and flips its toggle each time the pclk side
// has acknowledged the last one, and the pclk side copies the snapshot when it
// sees the toggle change. The toggle resets to the synchronized acknowledge and
// no snapshot is taken in reset, so a reset of either side never lets the pclk
// side copy a snapshot that is changing. The copy reads 0 while the compute
// domain is in reset.

module eid_status_crossing #(
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic [WIDTH-1:0] clk_status,

  input  logic             pclk,
  input  logic             presetn_sync,
  input  logic             compute_running,
  output logic [WIDTH-1:0] pclk_status
);

  logic             toggle;
  logic             acknowledge;
  logic [WIDTH-1:0] snapshot;

  // clk side
  logic acknowledge_clk;
  logic capture;

  eid_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (acknowledge),
    .q     (acknowledge_clk)
  );

  assign capture = (toggle == acknowledge_clk);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      toggle <= acknowledge_clk;
    end else begin
      toggle <= toggle ^ capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_sync && capture) begin
      snapshot <= clk_status;
    end
  end

  // pclk side
  logic toggle_pclk;

  eid_sync u_toggle_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (toggle),
    .q     (toggle_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= toggle_pclk;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync || !compute_running) begin
      pclk_status <= '0;
    end else if (toggle_pclk != acknowledge) begin
      pclk_status <= snapshot;
    end
  end

endmodule
