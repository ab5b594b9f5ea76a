module apb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        start;
  logic        refuse;
  logic        abort;
  logic        complete;
  logic        ready;
  logic        slverr;
  logic [31:0] rdata;
  logic        request_clk;
  logic        response_clk;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // a new request waits until the core has dropped the last acknowledge
  assign start = state == IDLE && apb_sel && !core_rst && !acknowledge_synced;
  assign refuse = state == IDLE && apb_sel && core_rst;
  assign abort = state == WAIT && core_rst;
  assign complete = state == WAIT && !core_rst && acknowledge_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refuse) begin
            ready <= 1'b1;
            state <= DONE;
          end else if (start) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abort || complete) begin
            request <= 1'b0;
            ready <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          ready <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Held stable from the request's rise to the acknowledge's fall. The gate
  // stays shut through a reset, since the core domain may still be capturing
  // these registers for a request that the reset cut short.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start && !rst),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= apb_addr;
    request_write <= apb_write;
    request_wdata <= apb_wdata;
  end

  // response
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state != IDLE || refuse),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst || state == DONE) begin
      rdata <= '0;
      slverr <= 1'b0;
    end else if (refuse || abort) begin
      rdata <= '0;
      slverr <= 1'b1;
    end else if (complete) begin
      rdata <= request_write ? '0 : response_rdata;
      slverr <= response_error;
    end
  end

  // The response follows the core reset as seen in the ready cycle itself, and
  // the read data shows only in that cycle, also when a reset cuts it short.
  assign apb_ready = ready && !rst;
  assign apb_slverr = apb_ready && (slverr || core_rst);
  assign apb_rdata = apb_ready && !core_rst ? rdata : '0;

endmodule
