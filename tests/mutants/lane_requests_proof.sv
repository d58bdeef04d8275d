// Lane one fetch request proof harness

module lane_requests_proof (
  input logic        clk,
  input logic        rst,
  input logic        stripe_start,
  input logic [11:0] desc_x_offset,
  input logic [9:0]  desc_width,
  input logic [11:0] desc_frame_width,
  input logic [11:0] desc_frame_height,
  input logic        in_valid,
  input logic [1:0]  in_band,
  input logic [10:0] in_row,
  input logic [8:0]  in_col,
  input logic        in_last
);

  // Leave the values and registers free in every cycle
  (* anyseq *) logic signed [15:0] in_data;
  (* anyseq *) logic               in_real;
  (* anyseq *) logic               in_first;
  (* anyseq *) logic               in_first_row;
  (* anyseq *) logic               grid_valid;
  (* anyseq *) logic [15:0]        default_sigma;
  (* anyseq *) logic [15:0]        band_hl;
  (* anyseq *) logic [15:0]        band_lh;
  (* anyseq *) logic [15:0]        band_hh;
  (* anyseq *) logic [3:0]         class_value;
  (* anyseq *) logic [191:0]       class_gain;
  (* anyseq *) logic [127:0]       fetch_data;

  // Take the lane's outputs
  logic        fetch_req;
  logic        fetch_grant;
  logic [7:0]  class_row;
  logic [4:0]  class_col;
  logic [7:0]  fetch_addr;
  logic        out_valid;
  logic [15:0] out_data;
  logic [1:0]  out_band;
  logic        out_real;
  logic        out_first;
  logic        out_last;
  logic        out_first_row;

  // Grant at once, as the grid unit grants lane one
  assign fetch_grant = fetch_req;

  knr_thresh_lane u_lane1 (.*);

  initial assume (rst);

  // Request for two cycles running at most, so that lane two waits two cycles at most
  always @(posedge clk) if (!rst) begin
`ifdef ONE_CYCLE
    assert (!(fetch_req && $past(fetch_req)));
`else
    assert (!(fetch_req && $past(fetch_req) && $past(fetch_req, 2)));
`endif
  end

endmodule
