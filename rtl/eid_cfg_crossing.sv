// Configuration crossing from the APB registers to the clk shadows.
//
// The pclk side copies the enable and the bounds into a transfer register and
// flips a request toggle, and the clk side loads its shadows when the
// synchronized toggle differs from its own acknowledge copy. Writes that come
// during a transfer set a dirty flag and go in the next one. After a reset of
// either side we send one full transfer, so the shadows never stay behind the
// registers.

module eid_cfg_crossing (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        ctrl_enable,
  input  logic [47:0] et_bound,
  input  logic        cfg_write,

  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        presetn_clk,
  output logic        cfg_enable,
  output logic [47:0] cfg_et_bound,
  output logic        cfg_loaded
);

  logic request;
  logic acknowledge;
  logic reload;

  // pclk side
  logic        acknowledge_pclk;
  logic        reload_pclk;
  logic        dirty;
  logic        disabled;
  logic        enable_last;
  logic        send;
  logic        transfer_enable;
  logic [47:0] transfer_bound;

  eid_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  eid_sync u_reload_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (reload),
    .q     (reload_pclk)
  );

  assign send = presetn_sync && (request == acknowledge_pclk) && (dirty || reload_pclk);

  // A disable that is followed by an enable before it could be sent goes out
  // on its own first. Otherwise the two would merge into one enabled transfer
  // and the new bounds would never reach the shadow.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      request <= 1'b0;
      dirty <= 1'b1;
      disabled <= 1'b0;
      enable_last <= 1'b0;
    end else begin
      request <= request ^ send;
      dirty <= cfg_write || (dirty && !send) || (send && disabled && ctrl_enable);
      disabled <= !send && (disabled || (enable_last && !ctrl_enable));
      enable_last <= ctrl_enable;
    end
  end

  always_ff @(posedge pclk) begin
    if (send) begin
      transfer_enable <= ctrl_enable && !disabled;
      transfer_bound <= et_bound;
    end
  end

  // clk side
  logic request_clk;
  logic link_up;
  logic take;

  eid_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (request),
    .q     (request_clk)
  );

  // link_up waits a cycle after presetn_clk rises, so that the acknowledge has
  // caught up with a synchronizer that has just left its reset value. Until
  // then every toggle change is followed without loading the shadows.
  assign take = link_up && presetn_clk && (request_clk != acknowledge);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      acknowledge <= request_clk;
      link_up <= 1'b0;
      reload <= 1'b1;
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      acknowledge <= request_clk;
      link_up <= presetn_clk;
      if (take) begin
        reload <= 1'b0;
        cfg_loaded <= 1'b1;
        cfg_enable <= transfer_enable;
      end
    end
  end

  // Bounds shadow, static while the block is enabled
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cfg_et_bound <= '0;
    end else if (take && (!cfg_enable || !transfer_enable)) begin
      cfg_et_bound <= transfer_bound;
    end
  end

endmodule
