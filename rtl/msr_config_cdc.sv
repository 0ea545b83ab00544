// Configuration crossing from the APB clock to the pixel clock by four-phase handshake.
module msr_config_cdc
  import msr_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,

  // APB SIDE
  input  msr_config_t staged,
  input  logic        commit,
  output logic        busy,

  // PIXEL SIDE
  input  logic        frame_start,
  output msr_config_t cfg,
  output logic        cfg_size_changed,
  output logic        cfg_ready
);

  // HANDSHAKE
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic reload;                         // pixel side waits for its set after rst_n
  logic reload_request;
  logic reload_sync;

  msr_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  msr_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  msr_sync u_sync_reload (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (reload_request),
    .q     (reload_sync)
  );

  // APB SIDE
  msr_config_t transfer;
  logic        transfer_valid;          // a set was committed since presetn
  logic        answer;

  assign busy = request || acknowledge_sync;
  assign answer = reload_sync && !busy && !commit;

  // presetn never touches the transfer register, so a copy in flight always sees a stable set.
  // A reload with nothing committed sends the defaults, which the pixel side already holds.
  always_ff @(posedge pclk) begin
    if (commit) begin
      transfer <= staged;
    end else if (answer && !transfer_valid) begin
      transfer <= CONFIG_DEFAULT;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      transfer_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      if (commit) begin
        transfer_valid <= 1'b1;
      end
      if (commit || answer) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    assert (!(commit && busy))
    else $error("commit while the crossing is busy");
  end

  // PIXEL SIDE
  // The reload request crosses from a flop that rst_n clears. Taken from reload itself, which
  // rst_n sets, the request would reach the pclk side during the reset, and its answer would
  // hold BUSY high until the release.
  logic apply;

  assign apply = request_sync && !acknowledge && (reload || frame_start);
  assign cfg_ready = !reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CONFIG_DEFAULT;
      acknowledge <= 1'b0;
      reload <= 1'b1;
      reload_request <= 1'b0;
      cfg_size_changed <= 1'b0;
    end else begin
      reload_request <= reload & !apply;
      if (apply) begin
        cfg <= transfer;
        acknowledge <= 1'b1;
        reload <= 1'b0;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      cfg_size_changed <= apply && frame_start && ((transfer.width != cfg.width) || (transfer.height != cfg.height));
    end
  end

endmodule
