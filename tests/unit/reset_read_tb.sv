// STATUS and COUNT reads across the fall of rst_n and of reg_rst_n

module reset_read_tb;

  // Block: K' = 10 (J = 254, W = 17, P = 10, P1 = 11), the smallest that loads fast
  localparam int K = 8;
  localparam int KP = 10;
  localparam int J = 254;
  localparam int W = 17;
  localparam int P = 10;
  localparam int P1 = 11;
  localparam int L = W + P;
  localparam int REQUESTS = 24;

  localparam logic [11:0] ADDR_KP = 12'h002;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h011;
  localparam logic [11:0] ADDR_COUNT = 12'h012;

  // Times in ps. Either reset is held for its minimum of 32 ns. The fall of rst_n
  // moves in steps of 250 ps (1/16 of reg_clk, about 0.36 of clk) from 7.9 ns before
  // the request to 31.85 ns after it, over 2 reg_clk periods past the fall of reg_ack
  // in an undisturbed read. The odd start keeps every fall 100 ps or more away from a
  // reg_clk edge, so the edge count after the fall is never a race.
  localparam int CLK_PERIOD = 690;
  localparam int REG_PERIOD = 4000;
  localparam int RESET_LENGTH = 32000;
  localparam int FALL_FIRST = -7900;
  localparam int FALL_LAST = 31850;
  localparam int FALL_STEP = 250;
  localparam int PORT_FALL_FIRST = -7900;
  localparam int PORT_FALL_LAST = 24100;
  localparam int PORT_FALL_STEP = 1000;
  localparam int ACK_LIMIT = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  logic         sym_valid = 1'b0;
  logic         sym_ready;
  logic [255:0] sym_data = '0;
  logic         sym_last = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [23:0]  req_esi = '0;
  logic         req_blk = 1'b0;
  logic         req_last = 1'b0;
  logic         req_release = 1'b0;
  logic         rep_valid;
  logic         rep_ready = 1'b1;
  logic [255:0] rep_data;
  logic [23:0]  rep_esi;
  logic         rep_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  rqe_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .sym_last    (sym_last),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_esi     (req_esi),
    .req_blk     (req_blk),
    .req_last    (req_last),
    .req_release (req_release),
    .rep_valid   (rep_valid),
    .rep_ready   (rep_ready),
    .rep_data    (rep_data),
    .rep_esi     (rep_esi),
    .rep_last    (rep_last),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  logic [63:0] lcg = 64'h0123_4567_89ab_cdef;

  function automatic logic [31:0] next_random();
    lcg = lcg * 64'd6364136223846793005 + 64'd1442695040888963407;
    return lcg[63:32];
  endfunction

  int failures = 0;
  int position = 0;
  int fall_offset = 0;
  string phase = "start";

  function automatic void miss(string text);
    $display("MISS %s, position %0d, fall %0d ps from the request: %s", phase, position, fall_offset, text);
    failures++;
  endfunction

  // Edge and symbol counts
  int reg_edges = 0;
  int symbols_out = 0;
  bit after_reset = 1'b0;

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  always @(posedge clk) begin
    if (rep_valid && rep_ready && rep_last) begin
      symbols_out++;
    end
    if (after_reset && (rep_valid === 1'b1)) begin
      miss("repair word offered after rst_n with no request");
      after_reset = 1'b0;
    end
  end

  bit out_of_reset = 1'b0;

  always @(posedge reg_clk) begin
    if (out_of_reset && $isunknown({reg_ack, reg_err})) begin
      miss($sformatf("unknown reg_ack %b or reg_err %b", reg_ack, reg_err));
    end
  end

  // Register port
  // The host drives and samples at negedges of reg_clk, and an access starts where its
  // caller stands. The acknowledge
  // edge is the posedge before the negedge that first sees it. Cycles spent with
  // reg_rst_n low do not count against the limit.
  logic [31:0] last_rdata;
  logic        last_err;
  int          last_ack_edge;
  int          last_symbols;
  longint      last_ack_time;
  bit          last_acked;

  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    int cycles;
    bit acked;
    logic [31:0] rdata;
    logic err;
    int ack_edge;
    longint ack_time;
    int symbols;

    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    acked = 1'b0;
    cycles = 0;
    while (!acked && (cycles < ACK_LIMIT)) begin
      @(negedge reg_clk);
      if (reg_rst_n) begin
        cycles++;
      end
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
    ack_edge = reg_edges;
    ack_time = $time;
    symbols = symbols_out;
    reg_req = 1'b0;

    // Recovery makes accesses of its own, so the results are kept aside
    if (!acked) begin
      miss($sformatf("no reg_ack within %0d reg_clk cycles for %s of %h", ACK_LIMIT, we ? "write" : "read", addr));
      recover();
    end else begin
      cycles = 0;
      while ((reg_ack !== 1'b0) && (cycles < ACK_LIMIT)) begin
        @(negedge reg_clk);
        cycles++;
      end
      if (reg_ack !== 1'b0) begin
        miss($sformatf("reg_ack stays high after reg_req fell, access to %h", addr));
        recover();
      end
    end
    last_acked = acked;
    last_rdata = rdata;
    last_err = err;
    last_ack_edge = ack_edge;
    last_ack_time = ack_time;
    last_symbols = symbols;
  endtask

  // A hung port is cleared by both resets, so that the sweep goes on
  task automatic recover();
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    write_staged_set();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge reg_clk);
    reg_access(1'b1, addr, wdata);
    if (last_acked && last_err) begin
      miss($sformatf("write of %h to %h ended with reg_err", wdata, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, input logic [31:0] want);
    reg_access(1'b0, addr, 32'd0);
    if (last_acked && (last_err || (last_rdata !== want))) begin
      miss($sformatf("read of %h gave %h with reg_err %b, expected %h", addr, last_rdata, last_err, want));
    end
  endtask

  task automatic write_staged_set();
    reg_write(12'h001, K);
    reg_write(12'h002, KP);
    reg_write(12'h003, J);
    reg_write(12'h004, W);
    reg_write(12'h005, P);
    reg_write(12'h006, P1);
  endtask

  // Links
  task automatic send_block();
    for (int i = 0; i < 4 * L; i++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_data = {8{next_random()}};
      sym_last = i == 4 * L - 1;
      do begin
        @(posedge clk);
      end while (!sym_ready);
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_last = 1'b0;
  endtask

  task automatic send_release(input logic blk);
    @(negedge clk);
    req_valid = 1'b1;
    req_blk = blk;
    req_release = 1'b1;
    do begin
      @(posedge clk);
    end while (!req_ready);
    @(negedge clk);
    req_valid = 1'b0;
    req_release = 1'b0;
    req_blk = 1'b0;
  endtask

  // Requests for buffer 0, given up once rst_n falls
  task automatic send_requests(input int count);
    for (int n = 0; (n < count) && rst_n; n++) begin
      @(negedge clk);
      req_valid = 1'b1;
      req_esi = 24'(next_random() % 4096);
      req_blk = 1'b0;
      req_last = 1'b0;
      do begin
        @(posedge clk);
      end while (!req_ready && rst_n);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_first_symbol();
    int cycles;
    cycles = 0;
    while ((symbols_out == 0) && (cycles < 2000)) begin
      @(posedge clk);
      cycles++;
    end
    if (symbols_out == 0) begin
      miss("no repair symbol in 2000 cycles");
    end
  endtask

  // State before each swept read
  // Buffer 1 is committed and both blocks load, then buffer 1 is released first. That
  // ends it out of load order, and it is freed at once. Buffer 0 is then committed and
  // stays loaded, so STATUS holds still at buffer 0 loaded and committed, the next
  // block for buffer 0, and in release 1.1 the order error.
  bit          release_1_1;
  logic [31:0] status_held;

  task automatic build_state();
    reg_write(ADDR_COMMIT, 32'd1);
    send_block();
    send_block();
    send_release(1'b1);
    reg_write(ADDR_COMMIT, 32'd0);
    repeat (40) @(posedge clk);
    @(negedge reg_clk);
    reg_read(ADDR_STATUS, status_held);
  endtask

  // Results
  int positions [string];
  int normal_ends [string];
  int error_ends [string];
  int late_samples [string];
  int crossed_ends [string];
  int count_moved = 0;
  int order_error_clear = 0;
  int served_again [string];
  bit clk_phases [int];
  int latest_normal [string];
  int undisturbed_edges = 0;
  string REGISTER_NAMES [2] = '{"STATUS", "COUNT"};
  longint latest_ack_fall = 0;

  // One read with rst_n falling at an offset from the request. A read acknowledged by
  // the second reg_clk edge after the fall may end normally with a value from before
  // the reset. Later acknowledges must carry reg_err, with reg_rdata at 0.
  task automatic sweep_main(input logic [11:0] addr, input int offset);
    string name;
    longint request_time;
    longint fall_time;
    longint rise_time;
    int fall_edges;
    int fall_symbols;
    int lower;
    int edges_after;

    name = (addr == ADDR_STATUS) ? "STATUS" : "COUNT";
    fall_offset = offset;
    phase = {"rst_n ", name, " setup"};
    build_state();
    if (addr == ADDR_COUNT) begin
      fork
        send_requests(REQUESTS);
      join_none
      wait_first_symbol();
    end

    // Request at the second negedge from here, fall at the offset from it
    @(negedge reg_clk);
    request_time = $time + 2 * REG_PERIOD;
    fall_time = request_time + offset;
    rise_time = fall_time + RESET_LENGTH;
    fall_edges = -1;
    fork
      begin
        #(fall_time - $time);
        rst_n = 1'b0;
        fall_edges = reg_edges;
        fall_symbols = symbols_out;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join_none
    @(negedge reg_clk);
    @(negedge reg_clk);
    phase = {"rst_n ", name};
    lower = symbols_out;
    clk_phases[int'($time % CLK_PERIOD)] = 1'b1;
    reg_access(1'b0, addr, 32'd0);

    positions[name]++;
    if (last_acked) begin
      edges_after = (fall_edges < 0) ? 0 : last_ack_edge - fall_edges;
      if (last_err) begin
        error_ends[name]++;
        if (edges_after <= 0) begin
          miss("reg_err on a read acknowledged before rst_n fell");
        end
        if (last_rdata !== 32'd0) begin
          miss($sformatf("reg_rdata %h with reg_err", last_rdata));
        end
      end else begin
        normal_ends[name]++;
        if (edges_after > 2) begin
          miss($sformatf("normal end acknowledged at reg_clk edge %0d after the fall", edges_after));
        end
        if (edges_after > 0) begin
          crossed_ends[name]++;
        end
        if (edges_after > latest_normal[name]) begin
          latest_normal[name] = edges_after;
        end
        if (addr == ADDR_STATUS) begin
          if (last_rdata !== status_held) begin
            miss($sformatf("STATUS %h, held at %h before the reset", last_rdata, status_held));
          end
        end else begin
          if ((last_rdata < lower) || (last_rdata > last_symbols)) begin
            miss($sformatf("COUNT %0d, outside the %0d to %0d symbols sent during the access",
                           last_rdata, lower, last_symbols));
          end
          if (last_symbols > lower) begin
            count_moved++;
          end
          if ((fall_edges >= 0) && (last_rdata > fall_symbols)) begin
            late_samples[name]++;
          end
        end
      end
      if ((fall_edges < 0) && ($time - request_time > latest_ack_fall)) begin
        latest_ack_fall = $time - request_time;
      end
    end
    wait fork;
    after_reset = 1'b1;

    // First reads once rst_n has been high for four reg_clk cycles
    phase = {"rst_n ", name, " reads after"};
    symbols_out = 0;
    while ($time < rise_time + 4 * REG_PERIOD) begin
      @(negedge reg_clk);
    end
    reg_read(ADDR_STATUS, 32'd0);
    if (last_acked && !last_err && (last_rdata[21] === 1'b0)) begin
      order_error_clear++;
    end
    reg_read(ADDR_COUNT, 32'd0);
    positions["after"]++;
    after_reset = 1'b0;
  endtask

  // One read with reg_rst_n falling at an offset from the request. reg_ack must be low
  // from the fourth reg_clk edge after the fall until reg_rst_n rises. The access is
  // then served, or was served before the reset, and never fails, since clk runs on.
  task automatic sweep_port(input logic [11:0] addr, input int offset);
    string name;
    longint request_time;
    longint fall_time;
    int lower;

    name = (addr == ADDR_STATUS) ? "STATUS port" : "COUNT port";
    fall_offset = offset;
    phase = {"reg_rst_n ", name, " setup"};
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (5) @(negedge reg_clk);
    symbols_out = 0;
    build_state();
    if (addr == ADDR_COUNT) begin
      fork
        send_requests(REQUESTS);
      join_none
      wait_first_symbol();
    end

    @(negedge reg_clk);
    request_time = $time + 2 * REG_PERIOD;
    fall_time = request_time + offset;
    fork
      begin
        #(fall_time - $time);
        reg_rst_n = 1'b0;
        #(RESET_LENGTH);
        reg_rst_n = 1'b1;
      end
      begin
        int fall_edges;
        #(fall_time - $time);
        fall_edges = reg_edges;
        while ($time < fall_time + RESET_LENGTH - REG_PERIOD / 2) begin
          @(negedge reg_clk);
          if ((reg_edges - fall_edges >= 4) && (reg_ack !== 1'b0)) begin
            miss($sformatf("reg_ack %b at reg_clk edge %0d after reg_rst_n fell", reg_ack, reg_edges - fall_edges));
          end
        end
      end
    join_none
    @(negedge reg_clk);
    @(negedge reg_clk);
    phase = {"reg_rst_n ", name};
    lower = symbols_out;
    reg_access(1'b0, addr, 32'd0);

    positions[name]++;
    if (last_acked) begin
      if (last_err) begin
        miss($sformatf("reg_err on a read with clk running, reg_rdata %h", last_rdata));
      end else if (addr == ADDR_STATUS) begin
        if (last_rdata !== status_held) begin
          miss($sformatf("STATUS %h, held at %h", last_rdata, status_held));
        end
      end else if ((last_rdata < lower) || (last_rdata > last_symbols)) begin
        miss($sformatf("COUNT %0d, outside the %0d to %0d symbols sent during the access",
                       last_rdata, lower, last_symbols));
      end
      normal_ends[name]++;
      if (last_ack_time > fall_time + RESET_LENGTH) begin
        served_again[name]++;
      end
    end
    wait fork;

    // The staged set is 0 again
    phase = {"reg_rst_n ", name, " reads after"};
    repeat (4) @(negedge reg_clk);
    reg_read(ADDR_KP, 32'd0);
    write_staged_set();
  endtask

  initial begin
    int count;

    release_1_1 = $test$plusargs("release_1_1");
    foreach (REGISTER_NAMES[n]) begin
      latest_normal[REGISTER_NAMES[n]] = 0;
      late_samples[REGISTER_NAMES[n]] = 0;
      crossed_ends[REGISTER_NAMES[n]] = 0;
      normal_ends[REGISTER_NAMES[n]] = 0;
      error_ends[REGISTER_NAMES[n]] = 0;
      normal_ends[{REGISTER_NAMES[n], " port"}] = 0;
      served_again[{REGISTER_NAMES[n], " port"}] = 0;
    end

    #(RESET_LENGTH);
    out_of_reset = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);

    // Staged set and V tables, written once, since both survive rst_n
    write_staged_set();
    for (int i = 0; i < 1024; i++) begin
      reg_write(12'h400 + 12'(i), next_random());
    end

    // STATUS in the held state, as the interface specification gives it, and the
    // length of an undisturbed crossing read
    phase = "held state";
    status_held = {10'd0, release_1_1, 21'h000006};
    build_state();
    @(negedge reg_clk);
    undisturbed_edges = reg_edges;
    reg_read(ADDR_STATUS, status_held);
    undisturbed_edges = last_ack_edge - undisturbed_edges;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (5) @(negedge reg_clk);
    symbols_out = 0;

    // rst_n across the read
    for (int offset = FALL_FIRST; offset <= FALL_LAST; offset += FALL_STEP) begin
      position++;
      sweep_main(ADDR_STATUS, offset);
      position++;
      sweep_main(ADDR_COUNT, offset);
    end

    // reg_rst_n across the read
    for (int offset = PORT_FALL_FIRST; offset <= PORT_FALL_LAST; offset += PORT_FALL_STEP) begin
      position++;
      sweep_port(ADDR_STATUS, offset);
      position++;
      sweep_port(ADDR_COUNT, offset);
    end

    $display("release %s, undisturbed STATUS read acknowledged at reg_clk edge %0d after the request",
             release_1_1 ? "1.1" : "1.0", undisturbed_edges);
    foreach (REGISTER_NAMES[n]) begin
      string name;
      name = REGISTER_NAMES[n];
      $display("rst_n %s: %0d positions, %0d normal ends, %0d of them acknowledged after the fall (latest at reg_clk edge %0d), %0d reg_err",
               name, positions[name], normal_ends[name], crossed_ends[name], latest_normal[name], error_ends[name]);
    end
    $display("reads after rst_n: %0d STATUS and COUNT pairs starting 4 reg_clk cycles after the rise, STATUS bit 21 at 0 in %0d",
             positions["after"], order_error_clear);
    foreach (REGISTER_NAMES[n]) begin
      string name;
      name = {REGISTER_NAMES[n], " port"};
      $display("reg_rst_n %s: %0d positions, %0d served without reg_err, %0d of them after the reset",
               REGISTER_NAMES[n], positions[name], normal_ends[name], served_again[name]);
    end
    $display("requests at %0d phases of clk, COUNT rose during %0d reads", clk_phases.num(), count_moved);
    $display("COUNT sampled between the fall of rst_n and the reset taking hold: %0d reads", late_samples["COUNT"]);
    $display("latest fall of reg_ack seen before rst_n fell: %0d ps after the request, run ends at %0t", latest_ack_fall, $time);

    if (failures == 0) begin
      $display("RESET READ PASS");
    end else begin
      $display("RESET READ FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("MISS watchdog at %0t", $time);
    $display("RESET READ FAIL (watchdog)");
    $finish;
  end

endmodule
