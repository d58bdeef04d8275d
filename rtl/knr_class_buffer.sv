// Region class buffer

module knr_class_buffer (
  input  logic        clk,
  input  logic        rst,

  // class port, inputs registered by the top
  input  logic [3:0]  region_data,
  input  logic        region_user,
  input  logic        region_valid,
  output logic        region_ready,

  // stripe timing and descriptor
  input  logic        stripe_start,
  input  logic        slot_start,
  input  logic [11:0] slot_index,
  input  logic        frame_start,
  input  logic [9:0]  desc_width,
  input  logic [11:0] desc_frame_height,
  input  logic [3:0]  default_class,

  // look-up ports of the two lanes, answered in the next cycle
  input  logic [7:0]  lane1_row,
  input  logic [4:0]  lane1_col,
  output logic [3:0]  lane1_class,
  input  logic [7:0]  lane2_row,
  input  logic [4:0]  lane2_col,
  output logic [3:0]  lane2_class,

  // status
  output logic        event_class_underrun,
  output logic        class_sync
);

  localparam int BUFFER_ROWS = 4;
  localparam int ROW_CLASSES = 32;
  localparam logic [8:0] NO_ROW = 9'h1ff;

  typedef enum logic [1:0] {
    SYNC_HUNT,
    SYNC_HOLD,
    SYNC_LOCKED
  } sync_state_t;

  // Size the stripe in classes
  logic [5:0] row_classes;
  logic [8:0] block_rows;

  always_ff @(posedge clk) begin
    if (desc_width[9:4] == 6'd0) begin
      row_classes <= 6'd1;
    end else if (desc_width[9:4] > 6'(ROW_CLASSES)) begin
      row_classes <= 6'(ROW_CLASSES);
    end else begin
      row_classes <= desc_width[9:4];
    end
    block_rows <= 9'((13'(desc_frame_height) + 13'd15) >> 4);
  end

  // The top registers the port inputs, so a class seen here was taken at the port
  // only if region_ready was high in the cycle before.
  logic        ready_previous;
  logic        taken;
  sync_state_t sync_state;

  assign taken = region_valid && ready_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= region_ready;
    end
  end

  // Count the classes of the stripe and the rows freed. The classes that earlier stripes
  // are still owed when a stripe starts are taken and discarded before its own.
  logic        stripe_open;
  logic [8:0]  receive_row;
  logic [4:0]  receive_col;
  logic [8:0]  freed_rows;
  logic [13:0] stripe_classes;
  logic [13:0] received;
  logic [15:0] owed;
  logic [15:0] owed_after;
  logic [16:0] owed_next;
  logic        discard;
  logic        store;
  logic        row_end;

  assign discard = taken && sync_state == SYNC_LOCKED && owed != 16'd0;
  assign store = taken && sync_state == SYNC_LOCKED && owed == 16'd0 && stripe_open && receive_row < block_rows;
  assign row_end = 6'(receive_col) == row_classes - 6'd1;
  assign owed_after = discard ? owed - 16'd1 : owed;

  // The descriptor of a new stripe reaches stripe_classes two cycles after stripe_start, so
  // at stripe_start it still sizes the stripe that ends. The count saturates. From the first
  // start of frame after a reset, the stripes that end before the marked class is seen are
  // counted too, so that the classes that they are owed are discarded once it is.
  logic frame_seen;

  always_comb begin
    owed_next = 17'(owed_after);
    if (frame_seen && stripe_open) begin
      owed_next = owed_next + 17'(stripe_classes) - 17'(received) - (store ? 17'd1 : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    stripe_classes <= 14'(row_classes * block_rows);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_open <= 1'b0;
      receive_row <= 9'd0;
      receive_col <= 5'd0;
      freed_rows <= 9'd0;
      received <= 14'd0;
      owed <= 16'd0;
    end else if (stripe_start) begin
      stripe_open <= 1'b1;
      receive_row <= 9'd0;
      receive_col <= 5'd0;
      freed_rows <= 9'd0;
      received <= 14'd0;
      owed <= owed_next[16] ? 16'hffff : owed_next[15:0];
    end else begin
      owed <= owed_after;
      if (store) begin
        receive_col <= row_end ? 5'd0 : receive_col + 5'd1;
        receive_row <= row_end ? receive_row + 9'd1 : receive_row;
        received <= received + 14'd1;
      end
      if (slot_start && slot_index[3:0] == 4'd12 && slot_index[11:4] != 8'd0) begin
        freed_rows <= {1'b0, slot_index[11:4]};
      end
    end
  end

  // Leave room for one more class beyond any still on its way through the port registers
  logic [8:0] next_row;
  logic [8:0] ahead_row;
  logic       ahead_row_end;
  logic       room;

  // A class on its way is discarded while the count owed after this cycle is not zero.
  logic        ahead_discard;
  logic        ahead_store;

  always_comb begin
    ahead_store = region_ready && owed_after == 16'd0;
    ahead_discard = owed_after > (region_ready ? 16'd1 : 16'd0);
    next_row = (store && row_end) ? receive_row + 9'd1 : receive_row;
    ahead_row_end = store ? (row_classes == 6'd1 || 6'(receive_col) == row_classes - 6'd2)
                          : row_end;
    ahead_row = (ahead_store && ahead_row_end) ? next_row + 9'd1 : next_row;
    room = ahead_discard || (ahead_row < block_rows && ahead_row < freed_rows + 9'(BUFFER_ROWS));
  end

  // After a reset, discard classes up to one with region_user. That one belongs to the
  // first frame that starts after the reset: seen before that frame starts, it waits for
  // it; seen later, it locks at once with the classes of that frame's ended stripes owed.
  // A class is looked at only after two cycles with region_ready low, when the registered
  // copy shows what waits at the port.
  logic hunt_ready;
  logic hunt_user;

  always_comb begin
    hunt_ready = !region_ready && !ready_previous && region_valid && !region_user;
    hunt_user = !region_ready && !ready_previous && region_valid && region_user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
    end else if (frame_start) begin
      frame_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_state <= SYNC_HUNT;
      region_ready <= 1'b0;
    end else begin
      case (sync_state)
        SYNC_HUNT: begin
          region_ready <= hunt_ready;
          if (hunt_user) begin
            sync_state <= (frame_start || frame_seen) ? SYNC_LOCKED : SYNC_HOLD;
          end
        end
        SYNC_HOLD: begin
          region_ready <= 1'b0;
          if (frame_start) begin
            sync_state <= SYNC_LOCKED;
          end
        end
        default: begin
          region_ready <= stripe_open && !stripe_start && room;
        end
      endcase
    end
  end

  assign class_sync = sync_state != SYNC_LOCKED;

  // Store block row b in buffer row b mod 4 with its row number
  logic [3:0] classes [BUFFER_ROWS][ROW_CLASSES];
  logic [8:0] buffer_row [BUFFER_ROWS];
  logic [BUFFER_ROWS-1:0] late;

  always_ff @(posedge clk) begin
    if (store) begin
      classes[receive_row[1:0]][receive_col] <= region_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      for (int row = 0; row < BUFFER_ROWS; row++) begin
        buffer_row[row] <= NO_ROW;
      end
    end else if (store && receive_col == 5'd0) begin
      buffer_row[receive_row[1:0]] <= receive_row;
    end
  end

  // Check block row b at the start of slot 16b + 4
  logic [8:0] deadline_row;
  logic       deadline;
  logic       overdue;

  always_comb begin
    deadline_row = {1'b0, slot_index[11:4]};
    deadline = slot_start && slot_index[3:0] == 4'd4 && deadline_row < block_rows;
    overdue = receive_row <= deadline_row;
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      late <= '0;
      event_class_underrun <= 1'b0;
    end else begin
      event_class_underrun <= deadline && overdue && sync_state == SYNC_LOCKED;
      if (deadline) begin
        late[deadline_row[1:0]] <= overdue;
      end
    end
  end

  // Answer with the stored class of a complete row of this stripe, else the default
  function automatic logic [3:0] look_up(input logic [7:0] row, input logic [4:0] column);
    logic [1:0] slot;
    slot = row[1:0];
    if (sync_state == SYNC_LOCKED && !late[slot] && buffer_row[slot] == {1'b0, row}) begin
      return classes[slot][column];
    end
    return default_class;
  endfunction

  always_ff @(posedge clk) begin
    lane1_class <= look_up(lane1_row, lane1_col);
    lane2_class <= look_up(lane2_row, lane2_col);
  end

endmodule
