// Class buffer testbench

module tb_knr_class_buffer;

  localparam int STRIPES_MAX = 256;
  localparam int RESETS_MAX = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = !clk;

  // port of the segmentation engine, then the top's port registers
  logic [3:0] port_data;
  logic       port_user;
  logic       port_valid;
  logic       region_ready;
  logic [3:0] region_data;
  logic       region_user;
  logic       region_valid;

  always @(posedge clk) begin
    region_data <= port_data;
    region_user <= port_user;
    region_valid <= rst ? 1'b0 : port_valid;
  end

  logic        stripe_start = 1'b0;
  logic        slot_start = 1'b0;
  logic [11:0] slot_index = 12'd0;
  logic        frame_start = 1'b0;
  logic [9:0]  desc_width = 10'd64;
  logic [11:0] desc_frame_height = 12'd16;
  logic [3:0]  default_class = 4'd0;
  logic [7:0]  lane_row [2];
  logic [4:0]  lane_col [2];
  logic [3:0]  lane_class [2];
  logic        event_class_underrun;
  logic        class_sync;

  knr_class_buffer u_class (
    .clk                  (clk),
    .rst                  (rst),
    .region_data          (region_data),
    .region_user          (region_user),
    .region_valid         (region_valid),
    .region_ready         (region_ready),
    .stripe_start         (stripe_start),
    .slot_start           (slot_start),
    .slot_index           (slot_index),
    .frame_start          (frame_start),
    .desc_width           (desc_width),
    .desc_frame_height    (desc_frame_height),
    .default_class        (default_class),
    .lane1_row            (lane_row[0]),
    .lane1_col            (lane_col[0]),
    .lane1_class          (lane_class[0]),
    .lane2_row            (lane_row[1]),
    .lane2_col            (lane_col[1]),
    .lane2_class          (lane_class[1]),
    .event_class_underrun (event_class_underrun),
    .class_sync           (class_sync)
  );

  // stimulus
  string directory;
  int    seed;
  int    stripe_count = 0;
  int    stripe_cycle [STRIPES_MAX];
  int    stripe_period [STRIPES_MAX];
  int    stripe_width [STRIPES_MAX];
  int    stripe_height [STRIPES_MAX];
  int    stripe_frame_start [STRIPES_MAX];
  int    stripe_default [STRIPES_MAX];
  int    reset_count = 0;
  int    reset_cycle [RESETS_MAX];
  int    reset_length [RESETS_MAX];
  int    class_earliest [$];
  int    class_data [$];
  int    class_user [$];
  int    end_cycle;

  task automatic read_stimulus();
    int handle;
    int fields;
    int values [6];

    handle = $fopen({directory, "/stripes.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open stripes.txt");
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                       values[5]);
      if (fields != 6) break;
      if (stripe_count == STRIPES_MAX) $fatal(1, "more than %0d stripes", STRIPES_MAX);
      stripe_cycle[stripe_count] = values[0];
      stripe_period[stripe_count] = values[1];
      stripe_width[stripe_count] = values[2];
      stripe_height[stripe_count] = values[3];
      stripe_frame_start[stripe_count] = values[4];
      stripe_default[stripe_count] = values[5];
      stripe_count++;
    end
    $fclose(handle);

    handle = $fopen({directory, "/resets.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open resets.txt");
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d", values[0], values[1]);
      if (fields != 2) break;
      if (reset_count == RESETS_MAX) $fatal(1, "more than %0d resets", RESETS_MAX);
      reset_cycle[reset_count] = values[0];
      reset_length[reset_count] = values[1];
      reset_count++;
    end
    $fclose(handle);

    handle = $fopen({directory, "/classes.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open classes.txt");
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d", values[0], values[1], values[2]);
      if (fields != 3) break;
      class_earliest.push_back(values[0]);
      class_data.push_back(values[1]);
      class_user.push_back(values[2]);
    end
    $fclose(handle);
    end_cycle = stripe_cycle[stripe_count - 1] + (stripe_height[stripe_count - 1] + 26) * stripe_period[stripe_count - 1];
    $display("read %0d stripes, %0d resets and %0d classes", stripe_count, reset_count, class_earliest.size());
  endtask

  // reset pulses
  int reset_pointer = 0;
  int reset_left = 8;

  always @(posedge clk) begin
    if (reset_left > 0) begin
      rst <= 1'b1;
      reset_left <= reset_left - 1;
    end else if (reset_pointer < reset_count && reset_cycle[reset_pointer] == cycle) begin
      rst <= 1'b1;
      reset_left <= reset_length[reset_pointer] - 1;
      reset_pointer <= reset_pointer + 1;
      $display("cycle %0d: reset", cycle);
    end else begin
      rst <= 1'b0;
    end
  end

  // stripe timing: a slot start every line period, H + 24 slots a stripe
  int stripe_pointer = 0;
  int current = -1;
  int line_cycle = 0;
  int slot = 0;
  int slots = 0;

  always @(posedge clk) begin
    stripe_start <= 1'b0;
    frame_start <= 1'b0;
    slot_start <= 1'b0;
    if (stripe_pointer < stripe_count && stripe_cycle[stripe_pointer] == cycle) begin
      stripe_start <= 1'b1;
      frame_start <= stripe_frame_start[stripe_pointer] != 0;
      slot_start <= 1'b1;
      slot_index <= 12'd0;
      desc_width <= 10'(stripe_width[stripe_pointer]);
      desc_frame_height <= 12'(stripe_height[stripe_pointer]);
      default_class <= 4'(stripe_default[stripe_pointer]);
      current <= stripe_pointer;
      line_cycle <= 0;
      slot <= 0;
      slots <= stripe_height[stripe_pointer] + 24;
      stripe_pointer <= stripe_pointer + 1;
      $display("cycle %0d: stripe %0d, width %0d, height %0d", cycle, stripe_pointer, stripe_width[stripe_pointer],
               stripe_height[stripe_pointer]);
    end else if (current >= 0 && slot < slots) begin
      if (line_cycle == stripe_period[current] - 1) begin
        line_cycle <= 0;
        slot <= slot + 1;
        if (slot + 1 < slots) begin
          slot_start <= 1'b1;
          slot_index <= 12'(slot + 1);
        end
      end else begin
        line_cycle <= line_cycle + 1;
      end
    end
  end

  // sender: classes in order, each offered from its earliest cycle and held until taken
  int sent = 0;
  int trace;

  always_comb begin
    port_valid = sent < class_earliest.size() && class_earliest[sent] <= cycle;
    port_data = port_valid ? 4'(class_data[sent]) : 4'd0;
    port_user = port_valid ? class_user[sent] != 0 : 1'b0;
  end

  always @(posedge clk) begin
    if (port_valid && region_ready) begin
      $fwrite(trace, "T %0d %0d %0d %0d\n", cycle, sent, class_data[sent], class_user[sent]);
      sent <= sent + 1;
    end
  end

  // lanes: random look-ups of rows in use in the current slot, answers one cycle later
  int   request_row [2];
  int   request_col [2];
  logic request_valid [2] = '{1'b0, 1'b0};
  int   asked_row [2];
  int   asked_col [2];
  logic asked_valid [2] = '{1'b0, 1'b0};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_row[lane] = 8'(request_row[lane]);
      lane_col[lane] = 5'(request_col[lane]);
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      automatic int newest = (slot - 4) >> 4;
      automatic int row = newest;
      automatic int columns = stripe_width[current < 0 ? 0 : current] / 16;
      if (asked_valid[lane]) begin
        $fwrite(trace, "L %0d %0d %0d %0d %0d\n", cycle - 1, lane, asked_row[lane], asked_col[lane],
                lane_class[lane]);
      end
      asked_valid[lane] <= request_valid[lane] && !rst;
      asked_row[lane] <= request_row[lane];
      asked_col[lane] <= request_col[lane];
      if (newest >= 1 && slot <= 16 * (newest - 1) + 27 && $urandom_range(1) == 1) begin
        row = newest - 1;
      end
      request_valid[lane] <= current >= 0 && slot >= 4 && slot < slots && line_cycle > 2 && line_cycle < 30
                             && $urandom_range(3) != 0;
      request_row[lane] <= row;
      request_col[lane] <= $urandom_range(columns - 1);
    end
  end

  // trace of the slot starts, events, ready and sync
  logic ready_last = 1'b0;
  logic sync_last = 1'b0;

  always @(posedge clk) begin
    if (slot_start) $fwrite(trace, "P %0d %0d %0d\n", cycle, current, slot_index);
    if (frame_start) $fwrite(trace, "F %0d\n", cycle);
    if (event_class_underrun) $fwrite(trace, "E %0d\n", cycle);
    if (rst) $fwrite(trace, "X %0d\n", cycle);
    if (region_ready != ready_last) $fwrite(trace, "R %0d %0d\n", cycle, region_ready);
    if (class_sync != sync_last) $fwrite(trace, "S %0d %0d\n", cycle, class_sync);
    ready_last <= region_ready;
    sync_last <= class_sync;
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_stimulus();
    trace = $fopen({directory, "/trace.txt"}, "w");
    while (cycle < end_cycle + 64) @(posedge clk);
    $fclose(trace);
    $display("sent %0d of %0d classes", sent, class_earliest.size());
    $display("tb_knr_class_buffer: DONE");
    $finish;
  end

endmodule
