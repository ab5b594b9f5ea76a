module sed_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             request,
  input  logic [9:0]       request_addr,
  input  logic             request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  output logic             enable,
  input  logic             enabled,
  input  logic             stager_busy,
  input  logic             gather_busy,
  input  logic [LANES-1:0] lane_busy,

  input  logic             block_in,
  input  logic             block_out,
  input  logic             frame_error,
  input  logic             input_stall,
  input  logic             output_stall
);

  localparam int COUNTERS = 5;
  localparam int FIRST_SATURATING = 3;
  localparam logic [31:0] IDENTITY = {16'h05ED, 8'(LANES), 8'h02};

  logic                         request_synced;
  logic                         access;
  logic                         clear;
  logic [COUNTERS-1:0]          event_seen;
  logic [COUNTERS-1:0][31:0]    count;
  logic [31:0]                  status;
  logic [31:0]                  read_value;
  logic                         known;
  logic                         response_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // address, data and direction stay still from the request's rise to the acknowledge's fall
  assign access = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      enable <= 1'b1;
      clear <= 1'b0;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      if (access && request_write && request_addr == 10'h001) begin
        enable <= request_wdata[0];
      end
      clear <= access && request_write && request_addr == 10'h001 && request_wdata[1];
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      event_seen <= '0;
    end else begin
      status <= 32'({lane_busy, 14'b0, stager_busy | gather_busy | (|lane_busy), enabled});
      event_seen <= {output_stall, input_stall, frame_error, block_out, block_in};
    end
  end

  // Counters; a clear in the same cycle as a count wins. The upper half
  // counts on a flag that the lower half is all ones, so neither half waits
  // for the other's carry. The stall counters stop at all ones.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic        saturated;

    // low_full is set exactly while low is all ones
    assign saturated = i >= FIRST_SATURATING && low_full && &high;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_seen[i] && !saturated || clear),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        high <= high + 16'(low_full);
        low_full <= low == 16'hFFFE;
      end
    end

    assign count[i] = {high, low};
  end

  // register read
  always_comb begin
    read_value = '0;
    known = 1'b1;
    case (request_addr)
      10'h000: read_value = IDENTITY;
      10'h001: read_value = {31'b0, enable};
      10'h002: read_value = status;
      10'h004: read_value = count[0];
      10'h005: read_value = count[1];
      10'h006: read_value = count[2];
      10'h007: read_value = count[3];
      10'h008: read_value = count[4];
      default: known = 1'b0;
    endcase
  end

  // Held without reset while the acknowledge is up. The gate stays shut
  // through a reset, in which the address is not qualified and the bridge may
  // still be completing from these registers.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access && !rst),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= read_value;
    response_error <= !known;
  end

endmodule
