module gather #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][5:0] lane_value,
  input  logic [LANES-1:0]      lane_first,
  input  logic [LANES-1:0][7:0] lane_tag,
  output logic [LANES-1:0]      lane_credit,

  output logic                  ext_valid,
  input  logic                  ext_ready,
  output logic [47:0]           ext_data,
  output logic [7:0]            ext_tag,
  output logic [5:0]            ext_index,
  output logic                  ext_last,

  output logic                  block_out,
  output logic                  output_stall,
  output logic                  busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int BEAT_BITS = 48 + 8 + 6 + 1;
  localparam int SLICE_BITS = BEAT_BITS + LANE_BITS;

  logic [LANES-1:0]                waiting;
  logic [LANES-1:0][BEAT_BITS-1:0] head;
  logic [LANES-1:0]                lane_active;
  logic [LANES-1:0]                grant;
  logic [LANE_BITS-1:0]            grant_index;
  logic [LANES-1:0]                after_last;
  logic [LANES-1:0]                waiting_after;
  logic                            issue;
  logic [BEAT_BITS-1:0]            issue_beat;
  logic [SLICE_BITS-1:0]           issue_word;

  logic                            out_valid;
  logic [SLICE_BITS-1:0]           out_word;
  logic                            skid_valid;
  logic [SLICE_BITS-1:0]           skid_word;
  logic                            load_out;
  logic                            move_out;
  logic [LANE_BITS-1:0]            out_lane;
  logic                            out_clk;
  logic                            skid_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                      arrive_valid;
    logic [5:0]                arrive_value;
    logic                      arrive_first;
    logic [7:0]                arrive_tag;
    logic [2:0]                count;
    logic                      complete;
    logic [47:0]               values;
    logic [7:0]                tag;
    logic [5:0]                index;
    logic                      move;
    logic                      write_pointer;
    logic                      read_pointer;
    logic [1:0]                filled;
    logic [1:0][BEAT_BITS-1:0] slots;
    logic                      assembly_clk;
    logic                      link_clk;

    // link valid and counts
    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (lane_valid[l] | arrive_valid | complete | waiting[l]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (rst) begin
        arrive_valid <= 1'b0;
      end else begin
        arrive_valid <= lane_valid[l];
      end
    end

    // The lane changes its tag at the end of a period and its value at the
    // last edge of a reset, both without a valid, so these link registers
    // stay on the free clock.
    always_ff @(posedge clk) begin
      arrive_value <= lane_value[l];
      arrive_first <= lane_first[l];
      arrive_tag <= lane_tag[l];
    end

    // beat assembly; position 8i+7 arrives first and ends up as element 7
    clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (arrive_valid),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      values <= {values[41:0], arrive_value};
      if (count == 3'd0) begin
        tag <= arrive_first ? arrive_tag : tag;
        index <= arrive_first ? 6'd63 : index - 6'd1;
      end
    end

    assign move = complete && filled != 2'd2;

    always_ff @(posedge link_clk) begin
      if (rst) begin
        count <= '0;
        complete <= 1'b0;
        filled <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= count + 3'(arrive_valid);
        if (arrive_valid && count == 3'd7) begin
          complete <= 1'b1;
        end else if (move) begin
          complete <= 1'b0;
        end
        filled <= filled + 2'(move) - 2'(grant[l]);
        write_pointer <= write_pointer ^ move;
        read_pointer <= read_pointer ^ grant[l];
      end
    end

    // two beat slots
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic                 slot_clk;
      logic [BEAT_BITS-1:0] beat;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (move && write_pointer == 1'(s)),
        .reset       (rst),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        beat <= {values, tag, index, index == 6'd0};
      end

      assign slots[s] = beat;
    end

    assign head[l] = slots[read_pointer];
    assign waiting[l] = filled != 2'd0;
    assign lane_active[l] = arrive_valid || count != 3'd0 || complete || filled != 2'd0;
  end

  // round-robin arbiter; it looks only at the skid register, never at ext_ready
  assign waiting_after = waiting & after_last;
  assign issue = waiting != '0 && !skid_valid;

  always_comb begin
    if (waiting_after != '0) begin
      grant = waiting_after & (~waiting_after + LANES'(1));
    end else begin
      grant = waiting & (~waiting + LANES'(1));
    end
    if (!issue) begin
      grant = '0;
    end
  end

  always_comb begin
    issue_beat = '0;
    grant_index = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        issue_beat = issue_beat | head[i];
        grant_index = grant_index | LANE_BITS'(i);
      end
    end
  end

  assign issue_word = {issue_beat, grant_index};

  // output register slice
  assign move_out = ext_valid && ext_ready;
  assign load_out = !out_valid || ext_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (issue) begin
        after_last <= ~((grant << 1) - LANES'(1));
      end
      if (load_out) begin
        out_valid <= skid_valid || issue;
        skid_valid <= 1'b0;
      end else if (issue) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out && (skid_valid || issue)),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // reset so that no port field is unknown after reset
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_word <= '0;
    end else begin
      out_word <= skid_valid ? skid_word : issue_word;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= issue_word;
  end

  assign ext_valid = out_valid && !rst;
  assign {ext_data, ext_tag, ext_index, ext_last, out_lane} = out_word;

  // credits and events
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_credit <= '0;
      block_out <= 1'b0;
      output_stall <= 1'b0;
      busy <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_credit[i] <= move_out && out_lane == LANE_BITS'(i);
      end
      block_out <= move_out && ext_last;
      output_stall <= ext_valid && !ext_ready;
      busy <= (|lane_active) || out_valid || skid_valid;
    end
  end

endmodule
