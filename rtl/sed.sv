module sed #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic [7:0]  llr_tag,
  input  logic        llr_last,
  output logic        ext_valid,
  input  logic        ext_ready,
  output logic [47:0] ext_data,
  output logic [7:0]  ext_tag,
  output logic [5:0]  ext_index,
  output logic        ext_last,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic                  core_rst;
  logic                  apb_rst;
  logic                  core_rst_seen;

  logic                  request;
  logic [9:0]            request_addr;
  logic                  request_write;
  logic [31:0]           request_wdata;
  logic                  acknowledge;
  logic [31:0]           response_rdata;
  logic                  response_error;

  logic                  enable;
  logic                  enabled;
  logic                  stager_busy;
  logic                  gather_busy;
  logic                  block_in;
  logic                  block_out;
  logic                  frame_error;
  logic                  input_stall;
  logic                  output_stall;

  logic [LANES-1:0]      lane_assign;
  logic [LANES-1:0][7:0] lane_tag;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][5:0] lane_llr;
  logic [LANES-1:0]      lane_credit;
  logic [LANES-1:0]      lane_started;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0][5:0] lane_out_value;
  logic [LANES-1:0]      lane_out_first;
  logic [LANES-1:0][7:0] lane_out_tag;
  logic [LANES-1:0]      lane_out_credit;
  logic [LANES-1:0]      lane_busy;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  reset_sync u_core_reset_seen (
    .clk       (apb_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_seen)
  );

  // registers
  apb_bridge u_bridge (
    .clk            (apb_clk),
    .rst            (apb_rst),
    .core_rst       (core_rst_seen),
    .scan_en        (scan_en),
    .apb_sel        (apb_sel),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr[11:2]),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  sed_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .enable         (enable),
    .enabled        (enabled),
    .stager_busy    (stager_busy),
    .gather_busy    (gather_busy),
    .lane_busy      (lane_busy),
    .block_in       (block_in),
    .block_out      (block_out),
    .frame_error    (frame_error),
    .input_stall    (input_stall),
    .output_stall   (output_stall)
  );

  // datapath
  stager #(
    .LANES (LANES)
  ) u_stager (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .llr_last     (llr_last),
    .enable       (enable),
    .enabled      (enabled),
    .block_in     (block_in),
    .frame_error  (frame_error),
    .input_stall  (input_stall),
    .busy         (stager_busy),
    .lane_assign  (lane_assign),
    .lane_tag     (lane_tag),
    .lane_valid   (lane_valid),
    .lane_llr     (lane_llr),
    .lane_credit  (lane_credit),
    .lane_started (lane_started)
  );

  lane u_lane [LANES-1:0] (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_assign  (lane_assign),
    .in_tag     (lane_tag),
    .in_valid   (lane_valid),
    .in_llr     (lane_llr),
    .in_credit  (lane_credit),
    .in_started (lane_started),
    .out_valid  (lane_out_valid),
    .out_value  (lane_out_value),
    .out_first  (lane_out_first),
    .out_tag    (lane_out_tag),
    .out_credit (lane_out_credit),
    .busy       (lane_busy)
  );

  gather #(
    .LANES (LANES)
  ) u_gather (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_out_valid),
    .lane_value   (lane_out_value),
    .lane_first   (lane_out_first),
    .lane_tag     (lane_out_tag),
    .lane_credit  (lane_out_credit),
    .ext_valid    (ext_valid),
    .ext_ready    (ext_ready),
    .ext_data     (ext_data),
    .ext_tag      (ext_tag),
    .ext_index    (ext_index),
    .ext_last     (ext_last),
    .block_out    (block_out),
    .output_stall (output_stall),
    .busy         (gather_busy)
  );

  // Scan insertion connects the chains and reads scan_in. The bridge raises
  // apb_ready only in an access-phase cycle, so apb_enable is not read.
  assign scan_out = '0;

endmodule
