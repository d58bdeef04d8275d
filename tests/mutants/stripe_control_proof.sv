// Stripe control proof harness

module stripe_control_proof (
  input logic        clk,
  input logic        rst,
  input logic [11:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        s_axis_tuser,
  input logic        s_axis_tlast,
  input logic [11:0] shadow_x_offset,
  input logic [9:0]  shadow_width,
  input logic [11:0] shadow_core_start,
  input logic [11:0] shadow_core_end,
  input logic [11:0] shadow_frame_width,
  input logic [11:0] shadow_frame_height,
  input logic [12:0] shadow_line_period,
  input logic        shadow_armed
);

  logic        stripe_start;
  logic        frame_start;
  logic        pix_valid;
  logic        pix_first;
  logic        pix_last;
  logic        pix_first_row;
  logic        busy;
  logic [11:0] desc_x_offset;
  logic [9:0]  desc_width;

  knr_stripe_ctrl u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .shadow_x_offset     (shadow_x_offset),
    .shadow_width        (shadow_width),
    .shadow_core_start   (shadow_core_start),
    .shadow_core_end     (shadow_core_end),
    .shadow_frame_width  (shadow_frame_width),
    .shadow_frame_height (shadow_frame_height),
    .shadow_line_period  (shadow_line_period),
    .shadow_armed        (shadow_armed),
    .commit              (),
    .pix_valid           (pix_valid),
    .pix_data            (),
    .pix_first           (pix_first),
    .pix_last            (pix_last),
    .pix_first_row       (pix_first_row),
    .stat_valid          (),
    .stat_pixel          (),
    .stat_first          (),
    .stat_last           (),
    .stat_row            (),
    .stripe_start        (stripe_start),
    .slot_start          (),
    .slot_index          (),
    .frame_start         (frame_start),
    .busy                (busy),
    .desc_x_offset       (desc_x_offset),
    .desc_width          (desc_width),
    .desc_core_start     (),
    .desc_core_end       (),
    .desc_frame_width    (),
    .desc_frame_height   (),
    .desc_line_period    (),
    .desc_frame_start    (),
    .event_committed     (),
    .event_desc_missing  (),
    .event_desc_err      (),
    .event_cadence_err   (),
    .event_sof_missing   ()
  );

  initial assume (rst);

`ifdef ROWS
  // Arm only frame heights and line periods that keep the rules of the stripe timing
  always @(posedge clk) if (shadow_armed) begin
    assume (shadow_frame_height >= 12'd16 && shadow_frame_height <= 12'd2176);
`ifdef PERIOD_BELOW_160
    assume (shadow_width[3:0] == 4'd0 && shadow_width >= 10'd64 && shadow_line_period >= 13'(shadow_width) + 13'd32);
`elsif SHORT_PERIOD
`else
    assume (shadow_line_period >= 13'(shadow_width) + 13'd32 && shadow_line_period >= 13'd160);
`endif
  end

  // Follow the pixel rows
  logic       pixel_open;
  logic       pixel_legal;
  logic [9:0] pixel_since_open;
  logic [9:0] pixel_since_close;

  row_stream #(.SPACING (1), .GAP (32), .LENGTH (512)) u_pixels (
    .clk (clk), .rst (rst), .valid (pix_valid), .first (pix_first), .last (pix_last), .first_row (pix_first_row),
    .open (pixel_open), .legal (pixel_legal)
  );

  // Note the first stripe start after a reset
  logic started;

  always_ff @(posedge clk) started <= !rst && (started || stripe_start);

  // Check the rows, the held descriptor and the quiet before a stripe start
  always @(posedge clk) if (!rst) begin
`ifndef TICKED
    assert (pixel_legal);
`endif
    if (pix_valid) assert (started || stripe_start);
    assert (pix_valid || !(pix_first || pix_last || pix_first_row));
    if (pix_valid && !pix_first) assert (pix_last == (pixel_since_open == desc_width - 10'd2));
    assert (desc_width[3:0] == 4'd0 && desc_width >= 10'd64 && desc_width <= 10'd512);
    if (!stripe_start && !$past(rst)) assert (desc_x_offset == $past(desc_x_offset) && desc_width == $past(desc_width));
    if (stripe_start) assert (!pixel_open && pixel_since_close >= 10'd320);
  end

`ifdef TICKED
  // Count the rows in ticks of the lifting filters' and lanes' clocks, which are gated by busy and the reset.
  // The tasks of lift_delay.sby, lift_rows.sby and lane_gaps.sby count their own clock, so these are their cycles.
  logic       ticked_legal;
  logic       ticked_started;
  logic [9:0] ticked_since_beat;
  logic [9:0] ticked_since_open;
  logic [9:0] ticked_since_close;
  logic [9:0] ticked_since_start;

  stripe_stream #(
    .SPACING (1), .GAP (32), .PERIOD (160), .LENGTH (512), .DELAY (0), .QUIET (320), .SEPARATION (320),
    .MARKED (1), .WIDTH_ROWS (1)
  ) u_ticked (
    .clk (clk), .rst (rst), .tick (busy || rst), .stripe_start (stripe_start), .width (desc_width),
    .valid (pix_valid), .first (pix_first), .last (pix_last), .first_row (pix_first_row),
    .open (), .started (ticked_started), .since_beat (ticked_since_beat), .since_open (ticked_since_open),
    .since_close (ticked_since_close), .since_start (ticked_since_start), .legal (ticked_legal)
  );

  assign pixel_since_open = ticked_since_open;
  assign pixel_since_close = ticked_since_close;

  always @(posedge clk) if (!rst) assert (ticked_legal);

`endif
`ifndef SHORT_PERIOD
  // Tie the rows to the line counter, the slot counter and the limits latched at the stripe start
  logic        running;
  logic        line_pixels;
  logic        real_line;
  logic        stripe_line;
  logic [12:0] line_cycle;
  logic [12:0] slot;
  logic [12:0] period_last;
  logic [9:0]  width_last;
  logic [12:0] real_last;
  logic [12:0] stripe_last;
  logic [12:0] busy_last;
  logic [12:0] desc_line_period;
  logic [11:0] desc_frame_height;

  always @(posedge clk) if (!rst) begin
    assert (desc_line_period >= 13'(desc_width) + 13'd32 && desc_line_period >= 13'd160);
    assert (desc_frame_height >= 12'd16 && desc_frame_height <= 12'd2176);
    if (running) begin
      assert (started || stripe_start);
      assert (width_last == desc_width - 10'd1);
      assert (period_last >= 13'(width_last) + 13'd32 && period_last >= 13'd159 && line_cycle <= period_last);
      assert (real_last < 13'd4096 && stripe_last == real_last + 13'd24 && busy_last == stripe_last + 13'd2);
      assert (slot <= busy_last && real_line == (slot <= real_last) && stripe_line == (slot <= stripe_last));
    end else begin
      assert (line_cycle == 13'd0 && slot == 13'd0 && real_line && stripe_line);
      assert (!pixel_open && pixel_since_close >= 10'd320);
    end
    if (pixel_open) begin
      assert (running && (real_line || stripe_line) && (line_pixels || line_cycle == 13'(width_last) + 13'd1));
      assert (13'(pixel_since_open) + 13'd2 == line_cycle && line_cycle <= 13'(width_last) + 13'd1);
    end else begin
      assert (!(running && line_pixels && (real_line || stripe_line)) || line_cycle <= 13'd1);
    end
    if (running && !real_line && !stripe_line) assert (!pixel_open);
  end

`ifdef TICKED
  // Carry the line period and the stripe spacing from one row start to the next
  always @(posedge clk) if (!rst) begin
    if (!pixel_open) assert (ticked_since_beat == ticked_since_close && ticked_since_open >= ticked_since_close);
    assert (ticked_started == started);
    if (ticked_started) assert (ticked_since_start >= ticked_since_open);
    if (running && line_cycle >= 13'd2 && (real_line || stripe_line))
      assert (13'(ticked_since_open) == ((line_cycle - 13'd2 > 13'h3ff) ? 13'h3ff : line_cycle - 13'd2));
    if (running && ((line_cycle <= 13'd1 && slot != 13'd0) || !(real_line || stripe_line)))
      assert (ticked_since_open == 10'h3ff || 14'(ticked_since_open) + 14'd1 >= 14'(line_cycle) + 14'(period_last));
    if (running) assert (busy && line_pixels == (line_cycle <= 13'(width_last)));
    if (running && slot == 13'd0 && line_cycle <= 13'(width_last) + 13'd1)
      assert (ticked_since_close == 10'h3ff || 14'(ticked_since_close) >= 14'(line_cycle) + 14'd319);
    if (running && (real_line || stripe_line) && line_cycle > 13'(width_last) + 13'd1)
      assert (13'(ticked_since_close) == ((line_cycle - 13'(width_last) - 13'd2 > 13'h3ff) ? 13'h3ff
                                          : line_cycle - 13'(width_last) - 13'd2));
    if (running && slot != 13'd0 && (real_line || stripe_line) && line_cycle <= 13'(width_last) + 13'd1)
      assert (ticked_since_close == 10'h3ff
              || 14'(ticked_since_close) + 14'(width_last) + 14'd1 == 14'(line_cycle) + 14'(period_last));
  end
`endif

  // The blanking since the last row covers what is left of the line, saturation aside
  always @(posedge clk) if (!rst && running && pixel_since_close != 10'h3ff) begin
    if (!pixel_open && line_cycle >= 13'd2 && (real_line || stripe_line)) begin
      assert (14'(pixel_since_close) + 14'(period_last) >= 14'(line_cycle) + 14'd30);
    end
    if (line_cycle <= 13'd1 || slot == stripe_last + 13'd1) assert (14'(pixel_since_close) >= 14'(line_cycle) + 14'd31);
    if (slot == busy_last) assert (15'(pixel_since_close) >= 15'(line_cycle) + 15'(period_last) + 15'd32);
  end
`endif
`elsif CONVERSE
  always @(posedge clk) if (!rst) assert (!stripe_start || frame_start);
`else
  always @(posedge clk) if (!rst) assert (!frame_start || stripe_start);
`endif

endmodule
