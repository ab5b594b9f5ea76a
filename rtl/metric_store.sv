module metric_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue,
  input  logic         issue_write,
  input  logic [7:0]   issue_address,
  input  logic [251:0] write_data,
  output logic [251:0] read_word
);

  logic         issue_clock;
  logic         capture_clock;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic         read_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue | enable | read_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (rst) begin
      enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable <= issue;
      read_done <= enable & ~write;
    end
  end

  always_ff @(posedge issue_clock) begin
    write <= issue_write;
    address <= issue_address;
  end

  sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable),
    .we      (write),
    .addr    (address),
    .wdata   ({4'd0, write_data}),
    .rdata   (read_data)
  );

  // The macro drives unknown data after an edge without a read, so the capture
  // register loads on the edge after every read and never waits out a stall.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_word <= read_data[251:0];
  end

endmodule
