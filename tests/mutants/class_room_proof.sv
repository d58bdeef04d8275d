// Class buffer room proof harness

module class_room_proof (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  region_data,
  input logic        region_user,
  input logic        region_valid,
  input logic        stripe_start,
  input logic        slot_start,
  input logic [11:0] slot_index,
  input logic        frame_start,
  input logic [9:0]  desc_width,
  input logic [11:0] desc_frame_height,
  input logic [3:0]  default_class,
  input logic [7:0]  lane1_row,
  input logic [4:0]  lane1_col,
  input logic [7:0]  lane2_row,
  input logic [4:0]  lane2_col
);

  logic       region_ready;
  logic       ahead_discard;
  logic [8:0] ahead_row;
  logic [8:0] block_rows;
  logic [8:0] freed_rows;

  knr_class_buffer dut (
    .clk               (clk),
    .rst               (rst),
    .region_data       (region_data),
    .region_user       (region_user),
    .region_valid      (region_valid),
    .region_ready      (region_ready),
    .stripe_start      (stripe_start),
    .slot_start        (slot_start),
    .slot_index        (slot_index),
    .frame_start       (frame_start),
    .desc_width        (desc_width),
    .desc_frame_height (desc_frame_height),
    .default_class     (default_class),
    .lane1_row         (lane1_row),
    .lane1_col         (lane1_col),
    .lane1_class       (),
    .lane2_row         (lane2_row),
    .lane2_col         (lane2_col),
    .lane2_class       (),
    .event_class_underrun (),
    .class_sync        (),
    .ahead_discard     (ahead_discard),
    .ahead_row         (ahead_row),
    .block_rows        (block_rows),
    .freed_rows        (freed_rows)
  );

  // Start in reset
  initial assume (rst);

  // The stripe control raises frame_start only together with stripe_start, which stripe_control.sby proves
  always @(*) assume (!frame_start || stripe_start);

`ifdef FRAME_HEIGHT_NONZERO
  // Every frame height of one line or more gives the stripe a block row
  always @(*) assume (desc_frame_height != 12'd0);
`endif

  // Classes owed to earlier stripes are discarded only while the stripe's own buffer has room
  always @(posedge clk) if (!rst) assert (!ahead_discard || (ahead_row < block_rows && ahead_row < freed_rows + 9'd4));

endmodule
