// Kuopio-NR top-level testbench

`timescale 1ns / 1ps

module kuopio_nr_tb;

  // scenario command codes
  localparam int OP_HEADER             = 'h01;
  localparam int OP_WATCHDOG           = 'h02;
  localparam int OP_WAIT               = 'h03;
  localparam int OP_PIX_RESET          = 'h05;
  localparam int OP_THROUGHPUT         = 'h06;
  localparam int OP_STRIPE             = 'h10;
  localparam int OP_PERTURB            = 'h11;
  localparam int OP_CLASSES            = 'h18;
  localparam int OP_CSR_WRITE          = 'h20;
  localparam int OP_CSR_READ           = 'h21;
  localparam int OP_CSR_READ_EITHER    = 'h22;
  localparam int OP_CSR_RESET_AFTER    = 'h23;
  localparam int OP_CSR_RESET_BEFORE   = 'h24;
  localparam int OP_CSR_WRITE_IN_RESET = 'h25;
  localparam int OP_CSR_READ_IN_RESET  = 'h26;
  localparam int OP_PRINT              = 'h3E;
  localparam int OP_END                = 'h7F;

  // input perturbations
  localparam int PERTURB_GAP_SHIFT   = 1;
  localparam int PERTURB_VALID_DROP  = 2;
  localparam int PERTURB_EXTRA_BEAT  = 3;
  localparam int PERTURB_TLAST_EARLY = 4;

  // class entry flags
  localparam int CLASS_USER      = 8;
  localparam int CLASS_IN_TIME   = 9;
  localparam int CLASS_LATE_LAST = 10;

  localparam int COMMAND_DEPTH = 8192;
  localparam int PIXEL_DEPTH   = 1 << 18;
  localparam int CLASS_DEPTH   = 16384;
  localparam int JOB_DEPTH     = 256;
  localparam int PERTURB_DEPTH = 256;
  localparam int BURST_DEPTH   = 4096;
  localparam int CSR_DEPTH     = 4096;

  localparam int TAIL_SLOTS     = 24;
  localparam int RELEASE_CYCLE  = 128;
  localparam int RESET_GRACE    = 6;
  localparam int IDLE_SLOTS     = 2;
  localparam int IDLE_MARGIN    = 8;
  localparam int CSR_TIMEOUT    = 100;

  // ports
  logic        clk_pix = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic [11:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [11:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [3:0]  region_data = '0;
  logic        region_user = 1'b0;
  logic        region_valid = 1'b0;
  logic        region_ready;
  logic        clk_csr = 1'b0;
  logic        rst_csr_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kuopio_nr dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .region_data   (region_data),
    .region_user   (region_user),
    .region_valid  (region_valid),
    .region_ready  (region_ready),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scenario memories
  logic [127:0] command_mem [COMMAND_DEPTH];
  logic [15:0]  pixel_mem [PIXEL_DEPTH];
  logic [15:0]  expected_mem [PIXEL_DEPTH];
  logic [63:0]  class_mem [CLASS_DEPTH];

  string test_name = "";
  real   period_ns = 0.943;
  bit    finished = 1'b0;
  bit    loaded = 1'b0;
  int    cycle = 0;
  int    command_count = 0;
  int    pixel_count = 0;
  int    expected_count = 0;
  int    class_count = 0;
  int    watchdog_limit = 0;
  int    program_counter = 0;
  bit    report_throughput = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    if (!finished) $display("[%0d] %s", cycle, text);
  endfunction

  always @(posedge clk_pix) cycle <= cycle + 1;

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 100) begin
      fail($sformatf("+period_ns=%f is not a usable clk_pix period", period_ns));
    end
    high_ps = period_ps / 2;
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0) clk_pix = 1'b1;
        #(real'(high_ps) / 1000.0) clk_pix = 1'b0;
      end
    join_none
  end

  // keep clk_csr off any fixed phase of clk_pix
  initial begin
    #3.3;
    forever #5.0 clk_csr = ~clk_csr;
  end

  // jobs handed from the interpreter to the agents
  int job_count = 0;
  int job_width [JOB_DEPTH];
  int job_height [JOB_DEPTH];
  int job_period [JOB_DEPTH];
  int job_start [JOB_DEPTH];
  bit job_tuser [JOB_DEPTH];
  bit job_output [JOB_DEPTH];
  bit job_output_tuser [JOB_DEPTH];
  bit job_input_stops [JOB_DEPTH];
  int job_pixel_base [JOB_DEPTH];
  int job_expected_base [JOB_DEPTH];
  int job_perturb_first [JOB_DEPTH];
  int job_perturb_count [JOB_DEPTH];
  int job_t0 [JOB_DEPTH];
  int jobs_started = 0;

  int perturb_count = 0;
  int perturb_kind [PERTURB_DEPTH];
  int perturb_line [PERTURB_DEPTH];
  int perturb_position [PERTURB_DEPTH];

  int burst_count = 0;
  int burst_size [BURST_DEPTH];
  int burst_start [BURST_DEPTH];

  // pixel-domain reset tracking, one edge behind so every agent sees the same value
  int pix_reset_edges = 0;
  int pix_reset_start = 0;
  int pix_reset_count = 0;

  always @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      if (pix_reset_edges == 0) begin
        pix_reset_start <= cycle;
        pix_reset_count <= pix_reset_count + 1;
      end
      pix_reset_edges <= pix_reset_edges + 1;
    end else begin
      pix_reset_edges <= 0;
    end
  end

  function automatic bit cut_by_reset(input int job);
    return pix_reset_count > 1 && job_t0[job] <= pix_reset_start;
  endfunction

  // pixel input driver
  bit   drive_active = 1'b0;
  int   drive_job = 0;
  int   drive_line = 0;
  int   drive_offset = 0;
  int   pixels_driven = 0;
  int   input_valid_cycles = 0;
  logic [15:0] garbage = 16'hACE1;

  always @(posedge clk_pix) begin
    int next_cycle;
    int width;
    int base;
    int source;
    bit valid;
    bit last;
    bit user;
    logic [11:0] data;

    garbage <= {garbage[14:0], garbage[15] ^ garbage[13] ^ garbage[12] ^ garbage[10]};
    next_cycle = cycle + 1;

    // end the input of a stripe whose source restarts with the pixel-domain reset
    if (drive_active && job_input_stops[drive_job] && !rst_pix_n) begin
      note($sformatf("stripe %0d: input stops at line %0d pixel %0d on the pixel-domain reset", drive_job,
                     drive_line, drive_offset));
      drive_active = 1'b0;
      drive_job++;
    end

    // start the next stripe on its exact cycle
    if (loaded && !drive_active && drive_job < job_count) begin
      if (next_cycle > job_start[drive_job]) begin
        fail($sformatf("stripe %0d was due at cycle %0d and missed it", drive_job, job_start[drive_job]));
      end else if (next_cycle == job_start[drive_job]) begin
        drive_active = 1'b1;
        drive_line = 0;
        drive_offset = 0;
        job_t0[drive_job] = next_cycle;
        jobs_started = drive_job + 1;
        note($sformatf("stripe %0d starts: %0d x %0d pixels, line period %0d, s_axis_tuser %b", drive_job,
                       job_width[drive_job], job_height[drive_job], job_period[drive_job], job_tuser[drive_job]));
      end
    end

    valid = 1'b0;
    last = 1'b0;
    user = 1'b0;
    data = garbage[11:0];
    if (drive_active) begin
      width = job_width[drive_job];
      base = job_pixel_base[drive_job] + drive_line * width;
      source = drive_offset;
      if (drive_offset < width) begin
        valid = 1'b1;
        last = (drive_offset == width - 1);
      end
      for (int index = job_perturb_first[drive_job];
           index < job_perturb_first[drive_job] + job_perturb_count[drive_job]; index++) begin
        if (perturb_line[index] == drive_line) begin
          case (perturb_kind[index])
            PERTURB_GAP_SHIFT: begin
              if (drive_offset == perturb_position[index]) begin
                valid = 1'b0;
                last = 1'b0;
              end else if (drive_offset > perturb_position[index] && drive_offset <= width) begin
                valid = 1'b1;
                source = drive_offset - 1;
                last = (drive_offset == width);
              end
            end
            PERTURB_VALID_DROP: begin
              if (drive_offset == perturb_position[index]) begin
                valid = 1'b0;
                last = 1'b0;
              end
            end
            PERTURB_EXTRA_BEAT: begin
              if (drive_offset == perturb_position[index]) begin
                valid = 1'b1;
                last = 1'b0;
                source = -1;
              end
            end
            PERTURB_TLAST_EARLY: begin
              if (drive_offset == perturb_position[index]) last = 1'b1;
            end
            default: fail($sformatf("unknown perturbation %0d", perturb_kind[index]));
          endcase
        end
      end
      if (valid && source >= 0) begin
        data = pixel_mem[base + source][11:0];
        pixels_driven++;
      end
      user = valid && job_tuser[drive_job] && drive_line == 0 && source == 0;
      if (valid) input_valid_cycles++;

      // advance along the line cadence
      drive_offset++;
      if (drive_offset == job_period[drive_job]) begin
        drive_offset = 0;
        drive_line++;
        if (drive_line == job_height[drive_job]) begin
          drive_active = 1'b0;
          drive_job++;
          if (drive_job < job_count && job_start[drive_job] <= next_cycle) begin
            fail($sformatf("stripe %0d overlaps stripe %0d at the input", drive_job, drive_job - 1));
          end
        end
      end
    end

    s_axis_tvalid <= valid;
    s_axis_tdata  <= data;
    s_axis_tlast  <= last;
    s_axis_tuser  <= user;
  end

  // output checker
  bit check_active = 1'b0;
  bit checker_idle = 1'b0;
  int check_job = 0;
  int check_line = 0;
  int check_pixel = 0;
  int output_delay = -1;
  int output_pixels = 0;
  int abandoned_stripes = 0;

  always @(posedge clk_pix) begin
    int t0;
    int period;
    int width;
    int line_start;
    bit expect_valid;
    logic [11:0] expect_data;

    // pick the next stripe that owes output
    if (loaded && !check_active) begin
      while (check_job < jobs_started && (!job_output[check_job] || cut_by_reset(check_job))) check_job++;
      if (check_job < jobs_started) begin
        check_active = 1'b1;
        check_line = 0;
        check_pixel = 0;
      end
    end
    checker_idle = !check_active && check_job == jobs_started;

    expect_valid = 1'b0;
    line_start = 0;
    width = 0;
    if (check_active) begin
      t0 = job_t0[check_job];
      period = job_period[check_job];
      width = job_width[check_job];
      if (output_delay < 0 && !cut_by_reset(check_job)) begin
        if (m_axis_tvalid) begin
          output_delay = cycle - (t0 + TAIL_SLOTS * period);
          if (output_delay < 0 || output_delay >= period) begin
            fail($sformatf("stripe %0d line 0 left at cycle %0d, %0d cycles from the start of slot 24", check_job,
                           cycle, output_delay));
          end
          note($sformatf("stripe %0d: output line 0 leaves %0d cycles after slot 24 starts; every line is held to that",
                         check_job, output_delay));
        end else if (cycle >= t0 + (TAIL_SLOTS + 1) * period) begin
          fail($sformatf("stripe %0d: no output by the end of slot 24 (cycle %0d)", check_job, cycle));
        end
      end
      if (output_delay >= 0) begin
        line_start = t0 + (TAIL_SLOTS + check_line) * period + output_delay;
        expect_valid = cycle >= line_start && cycle < line_start + width;
      end
    end

    // a reset ends the stripe it cuts once the output stops or the reset must have acted
    if (check_active && cut_by_reset(check_job) &&
        (cycle >= pix_reset_start + RESET_GRACE / 2 || (expect_valid && !m_axis_tvalid))) begin
      note($sformatf("stripe %0d: output stops at line %0d pixel %0d on the pixel-domain reset", check_job,
                     check_line, check_pixel));
      check_active = 1'b0;
      check_job++;
      abandoned_stripes++;
      expect_valid = 1'b0;
    end

    if (!rst_pix_n && pix_reset_edges >= RESET_GRACE) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high while the pixel domain is in reset");
      if (region_ready) fail("region_ready high while the pixel domain is in reset");
    end else if (cycle >= RESET_GRACE) begin
      if (m_axis_tvalid && !expect_valid) begin
        if (check_active && output_delay >= 0 && cycle < line_start) begin
          fail($sformatf("stripe %0d line %0d: m_axis_tvalid at cycle %0d, %0d cycles before the line is due",
                         check_job, check_line, cycle, line_start - cycle));
        end else if (check_active && output_delay >= 0) begin
          fail($sformatf("stripe %0d line %0d: m_axis_tvalid still high at cycle %0d after %0d pixels", check_job,
                         check_line, cycle, width));
        end else begin
          fail($sformatf("m_axis_tvalid high at cycle %0d with no output due", cycle));
        end
      end
      if (expect_valid && !m_axis_tvalid) begin
        fail($sformatf("stripe %0d line %0d pixel %0d: m_axis_tvalid low at cycle %0d, line due at cycle %0d",
                       check_job, check_line, check_pixel, cycle, line_start));
      end
    end

    // compare one output pixel
    if (check_active && m_axis_tvalid && expect_valid) begin
      expect_data = expected_mem[job_expected_base[check_job] + check_line * width + check_pixel][11:0];
      if (m_axis_tdata !== expect_data) begin
        fail($sformatf("stripe %0d line %0d pixel %0d: m_axis_tdata 0x%03h, expected 0x%03h", check_job,
                       check_line, check_pixel, m_axis_tdata, expect_data));
      end
      if (m_axis_tlast !== (check_pixel == width - 1)) begin
        fail($sformatf("stripe %0d line %0d pixel %0d: m_axis_tlast %b", check_job, check_line, check_pixel,
                       m_axis_tlast));
      end
      if (m_axis_tuser !== (job_output_tuser[check_job] && check_line == 0 && check_pixel == 0)) begin
        fail($sformatf("stripe %0d line %0d pixel %0d: m_axis_tuser %b", check_job, check_line, check_pixel,
                       m_axis_tuser));
      end
      output_pixels++;
      check_pixel++;
      if (check_pixel == width) begin
        check_pixel = 0;
        check_line++;
        if (check_line == job_height[check_job]) begin
          note($sformatf("stripe %0d: all %0d output lines match", check_job, check_line));
          check_active = 1'b0;
          check_job++;
        end
      end
    end
  end

  // region class driver
  bit   class_presenting = 1'b0;
  int   class_pointer = 0;
  int   class_burst = 0;
  int   class_burst_left = 0;
  int   class_idle_left = 0;
  bit   class_idle_loaded = 1'b0;
  int   classes_taken = 0;

  always @(posedge clk_pix) begin
    logic [63:0] entry;
    int job;
    int row;
    int t0;
    int period;

    // a transfer happens on this edge
    if (class_presenting && region_ready) begin
      entry = class_mem[class_pointer];
      job = int'(entry[63:48]);
      row = int'(entry[47:32]);
      if (job >= jobs_started || cycle <= job_t0[job]) begin
        fail($sformatf("class %0d (stripe %0d block row %0d) taken at cycle %0d, before the stripe's first pixel",
                       class_pointer, job, row, cycle));
      end else if (!cut_by_reset(job)) begin
        t0 = job_t0[job];
        period = job_period[job];
        if (row >= 4 && cycle < t0 + (16 * (row - 4) + 28) * period) begin
          fail($sformatf("class %0d of stripe %0d block row %0d taken at cycle %0d, before block row %0d was freed",
                         class_pointer, job, row, cycle, row - 4));
        end
        if (entry[CLASS_IN_TIME] && cycle >= t0 + (16 * row + 4) * period) begin
          fail($sformatf("stripe %0d block row %0d: class %0d taken at cycle %0d, after slot %0d started",
                         job, row, class_pointer, cycle, 16 * row + 4));
        end
        if (entry[CLASS_LATE_LAST] && cycle < t0 + (16 * row + 4) * period) begin
          fail($sformatf("stripe %0d block row %0d: the late class was taken in time", job, row));
        end
      end
      classes_taken++;
      class_pointer++;
      class_burst_left--;
      class_presenting = 1'b0;
      class_idle_loaded = 1'b0;
    end

    // open the next burst
    if (loaded && class_burst_left == 0 && class_burst < burst_count && cycle + 1 >= burst_start[class_burst]) begin
      class_burst_left = burst_size[class_burst];
      class_burst++;
    end

    // present the next class after its idle cycles
    if (!class_presenting && class_burst_left > 0) begin
      if (!class_idle_loaded) begin
        class_idle_left = int'(class_mem[class_pointer][31:16]);
        class_idle_loaded = 1'b1;
      end
      if (class_idle_left > 0) begin
        class_idle_left--;
      end else begin
        class_presenting = 1'b1;
      end
    end

    if (class_presenting) begin
      region_valid <= 1'b1;
      region_data  <= class_mem[class_pointer][3:0];
      region_user  <= class_mem[class_pointer][CLASS_USER];
    end else begin
      region_valid <= 1'b0;
      region_data  <= garbage[15:12];
      region_user  <= 1'b0;
    end
  end

  // check that region_ready holds while the block idles
  // The class unit's clock is gated off while no stripe runs, no class is offered and no
  // reset acts, and its port register must keep its value through that time.
  int   idle_job = 0;
  int   class_quiet = 0;
  int   reset_quiet = 0;
  int   ready_idle_cycles = 0;
  logic ready_previous = 1'b0;

  always @(posedge clk_pix) begin
    bit idle;
    int stripe_end;

    while (idle_job < job_count) begin
      stripe_end = job_start[idle_job] + (job_height[idle_job] + TAIL_SLOTS + IDLE_SLOTS) * job_period[idle_job];
      if (cycle <= stripe_end + IDLE_MARGIN) break;
      idle_job++;
    end
    idle = loaded && class_quiet >= 3 && reset_quiet >= IDLE_MARGIN &&
           (idle_job == job_count || cycle < job_start[idle_job] - 2);

    if (idle) begin
      ready_idle_cycles++;
      if (region_ready !== ready_previous) begin
        fail($sformatf("region_ready went from %b to %b at cycle %0d, with the block idle and no class offered",
                       ready_previous, region_ready, cycle));
      end
    end

    ready_previous = region_ready;
    class_quiet = region_valid ? 0 : class_quiet + 1;
    reset_quiet = rst_pix_n ? reset_quiet + 1 : 0;
  end

  // register port master
  int   csr_head = 0;
  int   csr_tail = 0;
  bit   csr_busy = 1'b0;
  int   csr_code [CSR_DEPTH];
  int   csr_address [CSR_DEPTH];
  logic [31:0] csr_b [CSR_DEPTH];
  logic [31:0] csr_c [CSR_DEPTH];
  logic [31:0] csr_d [CSR_DEPTH];
  realtime csr_push_time [CSR_DEPTH];
  realtime csr_last_end = 0.0;
  realtime csr_longest = 0.0;
  int   csr_reads = 0;
  int   csr_writes = 0;

  task automatic csr_raise(input bit write, input int address, input logic [31:0] data);
    csr_req   <= 1'b1;
    csr_we    <= write;
    csr_addr  <= address[7:0];
    csr_wdata <= data;
  endtask

  // wait for csr_ack high; returns on the edge that shows it
  task automatic csr_wait_ack(input int address);
    int waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register 0x%02h: no csr_ack within %0d clk_csr cycles", address, CSR_TIMEOUT));
      end
    end while (csr_ack !== 1'b1);
  endtask

  // drop csr_req and wait for csr_ack low, holding csr_rdata to its value
  task automatic csr_finish(input int address, input logic [31:0] held);
    int waited = 0;
    csr_req <= 1'b0;
    do begin
      @(posedge clk_csr);
      waited++;
      if (csr_ack === 1'b1 && csr_rdata !== held) begin
        fail($sformatf("register 0x%02h: csr_rdata changed from 0x%08h to 0x%08h while csr_ack was high",
                       address, held, csr_rdata));
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register 0x%02h: csr_ack still high %0d clk_csr cycles after csr_req fell", address,
                       CSR_TIMEOUT));
      end
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_reset_hold(input int hold, input int request_rise, input int request_fall,
                                input int address, input logic [31:0] data);
    rst_csr_n <= 1'b0;
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge clk_csr);
      if (edge_count == request_rise) csr_raise(1'b1, address, data);
      if (edge_count == request_fall) csr_req <= 1'b0;
      if (edge_count >= 4 && request_rise > 0 && csr_ack === 1'b1) begin
        fail($sformatf("register 0x%02h: csr_ack high while the register port was in reset", address));
      end
    end
    if (csr_ack !== 1'b0) fail("csr_ack still high at the end of a register-port reset");
    rst_csr_n <= 1'b1;
  endtask

  task automatic csr_run(input int index);
    int code;
    int address;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    code = csr_code[index];
    address = csr_address[index] & 'hFF;
    b = csr_b[index];
    c = csr_c[index];
    d = csr_d[index];

    // an access marked immediate starts on the first clk_csr edge it can
    if (csr_address[index][16]) begin
      realtime ready_time;
      ready_time = csr_push_time[index] > csr_last_end ? csr_push_time[index] : csr_last_end;
      if ($realtime - ready_time > 10.001) begin
        fail($sformatf("register 0x%02h: access started %0.3f ns after it could, not in the first clk_csr cycle",
                       address, $realtime - ready_time));
      end
      note($sformatf("register 0x%02h accessed in the first clk_csr cycle after %0s", address,
                     csr_last_end >= csr_push_time[index] ? "the register-port reset" : "the pixel-domain reset"));
    end

    case (code)
      OP_CSR_WRITE: begin
        csr_raise(1'b1, address, b);
        csr_wait_ack(address);
        if (c != 0 && cycle > int'(c)) begin
          fail($sformatf("write of register 0x%02h acknowledged at cycle %0d, after its deadline %0d", address,
                         cycle, c));
        end
        value = csr_rdata;
        if (value !== 32'h0) fail($sformatf("register 0x%02h: csr_rdata 0x%08h after a write", address, value));
        csr_finish(address, value);
        csr_writes++;
      end
      OP_CSR_READ, OP_CSR_READ_EITHER: begin
        csr_raise(1'b0, address, {16'h0, garbage});
        csr_wait_ack(address);
        value = csr_rdata;
        if (code == OP_CSR_READ) begin
          if (c != 0 && cycle > int'(c)) begin
            fail($sformatf("read of register 0x%02h acknowledged at cycle %0d, after its deadline %0d", address,
                           cycle, c));
          end
          if ((value & d) !== (b & d)) begin
            fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", address, value, b, d));
          end
          note($sformatf("register 0x%02h reads 0x%08h", address, value));
        end else begin
          if ((value & d) !== (b & d) && (value & d) !== (c & d)) begin
            fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h or 0x%08h", address, value, b, c));
          end
          note($sformatf("register 0x%02h reads 0x%08h, one of the two allowed", address, value));
        end
        csr_finish(address, value);
        csr_reads++;
      end
      OP_CSR_RESET_AFTER: begin
        csr_raise(1'b1, address, b);
        csr_wait_ack(address);
        if (csr_rdata !== 32'h0) fail($sformatf("register 0x%02h: csr_rdata nonzero after a write", address));
        note($sformatf("register-port reset with csr_req and csr_ack high, writing 0x%08h to 0x%02h", b, address));
        csr_reset_hold(int'(c), 0, 2, address, b);
        csr_writes++;
      end
      OP_CSR_RESET_BEFORE: begin
        csr_raise(1'b1, address, b);
        for (int edge_count = 0; edge_count < int'(d); edge_count++) begin
          @(posedge clk_csr);
          if (csr_ack === 1'b1) begin
            fail($sformatf("register 0x%02h acknowledged within %0d clk_csr cycles", address, edge_count + 1));
          end
        end
        note($sformatf("register-port reset with csr_req high before csr_ack, writing 0x%08h to 0x%02h", b,
                       address));
        csr_reset_hold(int'(c), 0, 2, address, b);
      end
      // An acknowledge inside a pixel-domain reset answers a request served before the reset,
      // since a request that arrives during the reset is acknowledged only after it.
      OP_CSR_READ_IN_RESET: begin
        csr_raise(1'b0, address, {16'h0, garbage});
        csr_wait_ack(address);
        value = csr_rdata;
        if (rst_pix_n !== 1'b0) begin
          fail($sformatf("register 0x%02h: csr_ack rose at cycle %0d, outside the pixel-domain reset it was placed in",
                         address, cycle));
        end
        if ((value & d) !== (b & d)) begin
          fail($sformatf("register 0x%02h read 0x%08h inside the pixel-domain reset, expected 0x%08h from before it",
                         address, value, b));
        end
        note($sformatf("register 0x%02h reads 0x%08h, acknowledged inside the pixel-domain reset", address, value));
        csr_finish(address, value);
        csr_reads++;
      end
      OP_CSR_WRITE_IN_RESET: begin
        note($sformatf("register-port reset with a write of 0x%08h to 0x%02h raised inside it", b, address));
        csr_reset_hold(int'(c), 3, int'(c) - 2, address, b);
      end
      default: fail($sformatf("unknown register-port command 0x%02h", code));
    endcase
  endtask

  initial begin
    wait (loaded);
    forever begin
      @(posedge clk_csr);
      while (csr_head < csr_tail && !finished) begin
        csr_busy = 1'b1;
        csr_run(csr_head);
        if ($realtime - csr_push_time[csr_head] > csr_longest) csr_longest = $realtime - csr_push_time[csr_head];
        csr_last_end = $realtime;
        csr_head++;
        csr_busy = 1'b0;
      end
    end
  end

  // acknowledge only on request
  always @(posedge clk_csr) begin
    if (loaded && !csr_busy && rst_csr_n && csr_ack === 1'b1) fail("csr_ack high with no request");
  end

  // watchdog
  always @(posedge clk_pix) begin
    if (loaded && watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog at cycle %0d: command %0d of %0d, input stripe %0d of %0d, output stripe %0d line %0d, class %0d of %0d, register access %0d of %0d",
                     cycle, program_counter, command_count, drive_job, job_count, check_job, check_line,
                     class_pointer, class_count, csr_head, csr_tail));
    end
  end

  function automatic string command_text(input logic [127:0] command);
    return $sformatf("%0s", command[119:0]);
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // fill each memory with a marker first, so that a short or long file shows
  task automatic load_scenario();
    string base;
    logic [127:0] header;
    base = {"tests/cases/", test_name};
    foreach (command_mem[index]) command_mem[index] = '1;
    foreach (pixel_mem[index]) pixel_mem[index] = '1;
    foreach (expected_mem[index]) expected_mem[index] = '1;
    foreach (class_mem[index]) class_mem[index] = '1;
    if (!file_exists({base, ".cmd.hex"})) fail({"missing scenario file ", base, ".cmd.hex"});
    if (!file_exists({base, ".pix.hex"})) fail({"missing scenario file ", base, ".pix.hex"});
    if (!file_exists({base, ".exp.hex"})) fail({"missing scenario file ", base, ".exp.hex"});
    if (!file_exists({base, ".cls.hex"})) fail({"missing scenario file ", base, ".cls.hex"});
    if (finished) return;
    $readmemh({base, ".cmd.hex"}, command_mem);
    $readmemh({base, ".pix.hex"}, pixel_mem);
    $readmemh({base, ".exp.hex"}, expected_mem);
    $readmemh({base, ".cls.hex"}, class_mem);

    header = command_mem[0];
    if (int'(header[127:120]) != OP_HEADER) fail({base, ".cmd.hex does not begin with a header command"});
    command_count = int'(header[119:96]);
    pixel_count = int'(header[95:64]);
    expected_count = int'(header[63:32]);
    class_count = int'(header[31:0]);
    if (command_count < 2 || command_count >= COMMAND_DEPTH || pixel_count >= PIXEL_DEPTH ||
        expected_count >= PIXEL_DEPTH || class_count >= CLASS_DEPTH) begin
      fail($sformatf("%s: header counts %0d %0d %0d %0d out of range", base, command_count, pixel_count,
                     expected_count, class_count));
    end
    if (finished) return;
    if (int'(command_mem[command_count - 1][127:120]) != OP_END || command_mem[command_count] !== '1) begin
      fail({base, ".cmd.hex is not the length its header gives"});
    end
    for (int index = 0; index < pixel_count; index++) begin
      if (pixel_mem[index][15:12] != 4'h0) fail($sformatf("%s.pix.hex: entry %0d missing or not a pixel", base, index));
    end
    if (pixel_mem[pixel_count] !== '1) fail({base, ".pix.hex is longer than its header gives"});
    for (int index = 0; index < expected_count; index++) begin
      if (expected_mem[index][15:12] != 4'h0) fail($sformatf("%s.exp.hex: entry %0d missing or not a pixel", base, index));
    end
    if (expected_mem[expected_count] !== '1) fail({base, ".exp.hex is longer than its header gives"});
    for (int index = 0; index < class_count; index++) begin
      if (class_mem[index] === '1) fail($sformatf("%s.cls.hex: entry %0d missing", base, index));
    end
    if (class_mem[class_count] !== '1) fail({base, ".cls.hex is longer than its header gives"});
    note($sformatf("scenario %s: %0d commands, %0d input pixels, %0d expected pixels, %0d classes", test_name,
                   command_count, pixel_count, expected_count, class_count));
  endtask

  // command interpreter
  int pixel_base = 0;
  int expected_base = 0;
  int pending_perturb_first = 0;
  int class_total = 0;

  initial begin
    logic [127:0] command;
    int op;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    load_scenario();
    if (finished) begin
      #1;
      $finish;
    end

    // hold both resets from time zero, at least four cycles of each clock
    repeat (8) @(posedge clk_csr);
    rst_csr_n <= 1'b1;
    while (cycle < RELEASE_CYCLE - 1) @(posedge clk_pix);
    rst_pix_n <= 1'b1;
    loaded = 1'b1;

    for (program_counter = 1; program_counter < command_count && !finished; program_counter++) begin
      command = command_mem[program_counter];
      op = int'(command[127:120]);
      a = int'(command[119:96]);
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        OP_WATCHDOG: watchdog_limit = int'(b);
        OP_WAIT: begin
          while (cycle < int'(b)) @(posedge clk_pix);
        end
        OP_PIX_RESET: begin
          while (cycle < int'(b)) @(posedge clk_pix);
          if (cycle != int'(b)) fail($sformatf("pixel-domain reset due at cycle %0d came late", b));
          note($sformatf("pixel-domain reset for %0d cycles, csr_req %b", a, csr_req));
          rst_pix_n <= 1'b0;
          repeat (a) @(posedge clk_pix);
          rst_pix_n <= 1'b1;
        end
        OP_THROUGHPUT: report_throughput = 1'b1;
        OP_STRIPE: begin
          if (job_count >= JOB_DEPTH) fail("too many stripes");
          job_width[job_count] = a;
          job_height[job_count] = int'(b[31:16]);
          job_period[job_count] = int'(b[15:0]);
          job_start[job_count] = int'(c);
          job_tuser[job_count] = d[0];
          job_output[job_count] = d[1];
          job_output_tuser[job_count] = d[2];
          job_input_stops[job_count] = d[3];
          job_pixel_base[job_count] = pixel_base;
          job_expected_base[job_count] = expected_base;
          job_perturb_first[job_count] = pending_perturb_first;
          job_perturb_count[job_count] = perturb_count - pending_perturb_first;
          job_t0[job_count] = 0;
          pending_perturb_first = perturb_count;
          pixel_base += a * job_height[job_count];
          if (d[1]) expected_base += a * job_height[job_count];
          if (job_period[job_count] <= a) fail($sformatf("stripe %0d: line period not above the width", job_count));
          job_count++;
        end
        OP_PERTURB: begin
          if (perturb_count >= PERTURB_DEPTH) fail("too many perturbations");
          perturb_kind[perturb_count] = a;
          perturb_line[perturb_count] = int'(b);
          perturb_position[perturb_count] = int'(c);
          perturb_count++;
        end
        OP_CLASSES: begin
          if (burst_count >= BURST_DEPTH) fail("too many class bursts");
          burst_size[burst_count] = a;
          burst_start[burst_count] = int'(c);
          class_total += a;
          burst_count++;
        end
        OP_CSR_WRITE, OP_CSR_READ, OP_CSR_READ_EITHER, OP_CSR_RESET_AFTER, OP_CSR_RESET_BEFORE,
        OP_CSR_WRITE_IN_RESET, OP_CSR_READ_IN_RESET: begin
          if (csr_tail >= CSR_DEPTH) fail("too many register accesses");
          csr_code[csr_tail] = op;
          csr_address[csr_tail] = a;
          csr_push_time[csr_tail] = $realtime;
          csr_b[csr_tail] = b;
          csr_c[csr_tail] = c;
          csr_d[csr_tail] = d;
          csr_tail++;
        end
        OP_PRINT: note({"-- ", command_text(command)});
        OP_END: begin
          if (pixel_base != pixel_count || expected_base != expected_count || class_total != class_count) begin
            fail("the scenario's stripes and bursts do not use exactly the data loaded");
          end
          wait ((drive_job == job_count && !drive_active && checker_idle && class_pointer == class_count &&
                 csr_head == csr_tail && !csr_busy) || finished);
          repeat (4) @(posedge clk_pix);
        end
        default: fail($sformatf("command %0d: unknown code 0x%02h", program_counter, op));
      endcase
    end

    if (!finished) begin
      if (output_delay >= 0) $display("FIGURE output_delay_cycles %0d", output_delay);
      if (report_throughput) begin
        $display("FIGURE pixels_per_kcycle %0d", (output_pixels * 1000 + input_valid_cycles / 2) / input_valid_cycles);
      end
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("%0d stripes, %0d input pixels, %0d output pixels, %0d classes, %0d register reads, %0d writes, %0d stripes cut by reset",
                     job_count, pixels_driven, output_pixels, classes_taken, csr_reads, csr_writes,
                     abandoned_stripes));
      note($sformatf("longest register access from its command to csr_ack low: %0.1f ns", csr_longest));
      note($sformatf("region_ready held through %0d idle cycles", ready_idle_cycles));
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
