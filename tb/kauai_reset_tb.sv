// Testbench that releases each reset of kauai_dsp alone over the phases of both clocks.
`timescale 1ns / 1ps

module kauai_reset_tb;

  // LIMITS
  localparam int OPEN_EDGES = 64;           // clk_fab edges
  localparam int QUIET_EDGES = 200;         // clk_fab edges
  localparam int CLOSE_EDGES = 3;           // clk_fab edges into a reset
  localparam int WORD_EDGES = 400;          // clk_fab edges for one input word
  localparam int RESULT_EDGES = 200;        // clk_fab edges for a program's results
  localparam int HALT_CYCLES = 2000;        // clk_core cycles
  localparam int RECOVERY_TRIES = 4;
  localparam real CORE_RATED = 8.333;
  localparam real FABRIC_RATED = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real GOLDEN = 0.6180339887;    // clk_core phase step, in periods

  // STREAM TAGS AND PACKETS
  localparam logic [1:0] SAMPLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [3:0] PROGRAM = 4'd1;
  localparam logic [3:0] DATA = 4'd2;
  localparam logic [3:0] COEFFICIENT = 4'd3;
  localparam logic [3:0] REGISTER = 4'd4;
  localparam logic [3:0] START = 4'd5;
  localparam logic [3:0] HALT = 4'd7;

  // OPERATION FIELDS
  localparam int MAC_LOAD = 1;
  localparam int MAC_ADD = 2;
  localparam logic [8:0] NO_ACCESS = 9'd0;

  // PROGRAM ADDRESSES
  localparam int PROBE = 'h000;
  localparam int BUSY = 'h010;
  localparam int FILL = 'h020;
  localparam int CHECK = 'h040;

  // BINARY32 WORDS
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] TWO = 32'h40000000;
  localparam logic [31:0] FOUR = 32'h40800000;
  localparam logic [31:0] HALF = 32'h3F000000;
  localparam logic [31:0] MINUS_QUARTER = 32'hBE800000;
  localparam logic [31:0] STALE = 32'h42C80000;   // 100.0

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic [1:0] in_tag = 2'd0;
  logic [31:0] in_data = 32'h0;
  logic in_ready;
  logic out_valid;
  logic [31:0] out_data;
  logic out_ready = 1'b1;
  logic st_running;
  logic st_halted;
  logic st_error;
  logic st_overflow;
  logic [8:0] st_pc;
  logic irq;

  kauai_dsp dut (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .st_running  (st_running),
    .st_halted   (st_halted),
    .st_error    (st_error),
    .st_overflow (st_overflow),
    .st_pc       (st_pc),
    .irq         (irq)
  );

  // RUN STATE
  bit released = 1'b0;                 // the power-on reset has ended
  string fault = "";                   // first fault of the current reset
  int failed_groups = 0;

  task automatic note_fault(input string reason);
    if (fault == "") begin
      fault = $sformatf("%s at %0.3f ns", reason, $realtime);
    end
  endtask

  task automatic stop_bench(input string reason);
    $display("RESET FAIL bench: %s at %0.3f ns", reason, $realtime);
    $display("RESET FAIL");
    $finish;
  endtask

  function automatic realtime to_picoseconds(input realtime value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment < $realtime) begin
      stop_bench($sformatf("step planned for %0.3f ns", moment));
    end
    #(moment - $realtime);
  endtask

  function automatic realtime modulo(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  // CLOCKS
  // Each period is read at a rising edge, so a change of frequency never
  // gives a short cycle. A stretch lengthens one low phase of clk_core once,
  // which moves its phase against clk_fab without a cycle faster than rated.
  realtime core_period = CORE_RATED;
  realtime fabric_period = FABRIC_RATED;
  realtime core_stretch = 0.0;
  realtime core_rise_time = -1.0;
  realtime fabric_rise_time = -1.0;
  int core_edges = 0;
  int fabric_edges = 0;

  initial begin
    realtime period;
    realtime high;
    forever begin
      period = to_picoseconds(core_period);
      high = to_picoseconds(period / 2.0);
      if (core_rise_time >= 0.0 && $realtime - core_rise_time < CORE_RATED - 0.0005) begin
        stop_bench($sformatf("clk_core cycle of %0.3f ns", $realtime - core_rise_time));
      end
      core_rise_time = $realtime;
      core_edges = core_edges + 1;
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(period - high + core_stretch);
      core_stretch = 0.0;
    end
  end

  initial begin
    realtime period;
    realtime high;
    #(3.1);
    forever begin
      period = to_picoseconds(fabric_period);
      high = to_picoseconds(period / 2.0);
      if (fabric_rise_time >= 0.0 && $realtime - fabric_rise_time < FABRIC_RATED - 0.0005) begin
        stop_bench($sformatf("clk_fab cycle of %0.3f ns", $realtime - fabric_rise_time));
      end
      fabric_rise_time = $realtime;
      fabric_edges = fabric_edges + 1;
      clk_fab = 1'b1;
      #(high);
      clk_fab = 1'b0;
      #(period - high);
    end
  end

  function automatic realtime slow_period();
    return core_period > fabric_period ? core_period : fabric_period;
  endfunction

  task automatic set_clocks(input realtime core_ns, input realtime fabric_ns);
    core_period = core_ns;
    fabric_period = fabric_ns;
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_fab);
    #(DRIVE_DELAY);
  endtask

  // RESET PINS
  // The skew groups drive the input of one rst_core_n synchronizer from a
  // delayed copy of the pin by force. This reaches inside the design because
  // the constraints bound each path from the pin to 8 ns but not the
  // difference between the two, and no port can show that difference.
  realtime fabric_skew = 0.0;          // pin to the fabric-side synchronizer
  realtime core_skew = 0.0;            // pin to the core-side synchronizer
  bit skew_forced = 1'b0;
  logic fabric_sync_pin = 1'b0;
  logic core_sync_pin = 1'b0;

  always @(rst_core_n) fabric_sync_pin <= #(fabric_skew) rst_core_n;
  always @(rst_core_n) core_sync_pin <= #(core_skew) rst_core_n;

  // Each change is forced as a constant, because Verilator lags behind a
  // force from a variable.
  always @(fabric_sync_pin or skew_forced) begin
    if (skew_forced) begin
      if (fabric_sync_pin) force dut.u_reset_control.u_core_fabric_sync.rst_in_n = 1'b1;
      else force dut.u_reset_control.u_core_fabric_sync.rst_in_n = 1'b0;
    end
  end

  always @(core_sync_pin or skew_forced) begin
    if (skew_forced) begin
      if (core_sync_pin) force dut.u_reset_control.u_core_request_sync.rst_in_n = 1'b1;
      else force dut.u_reset_control.u_core_request_sync.rst_in_n = 1'b0;
    end
  end

  task automatic start_skew(input realtime fabric_delay, input realtime core_delay);
    fabric_skew = fabric_delay;
    core_skew = core_delay;
    skew_forced = 1'b1;
    #(DRIVE_DELAY);
  endtask

  task automatic end_skew();
    skew_forced = 1'b0;
    fabric_skew = 0.0;
    core_skew = 0.0;
    release dut.u_reset_control.u_core_fabric_sync.rst_in_n;
    release dut.u_reset_control.u_core_request_sync.rst_in_n;
  endtask

  // Halfway between the two arrivals of a fall the earlier synchronizer
  // input must be low and the later one still high, or the force does not
  // act on its own instance alone.
  task automatic check_skew_split();
    logic fabric_input;
    logic core_input;
    if (!skew_forced || fabric_skew == core_skew) begin
      return;
    end
    #((fabric_skew + core_skew) / 2.0);
    fabric_input = dut.u_reset_control.u_core_fabric_sync.rst_in_n;
    core_input = dut.u_reset_control.u_core_request_sync.rst_in_n;
    if (fabric_input !== (fabric_skew > core_skew) || core_input !== (core_skew > fabric_skew)) begin
      stop_bench($sformatf("skewed synchronizer inputs read fabric %b core %b", fabric_input, core_input));
    end
  endtask

  // OUTPUT CHECK
  // Words shown before a reset closes the port belong to the program that
  // the reset stops and are not checked.
  logic [31:0] expected_words [$];
  bit discard_outputs = 1'b0;

  always @(posedge clk_fab) begin
    if (released && out_valid === 1'b1 && out_ready === 1'b1 && !discard_outputs) begin
      if (expected_words.size() == 0) begin
        note_fault($sformatf("unexpected output word 0x%08h", out_data));
      end else begin
        if (out_data !== expected_words[0]) begin
          note_fault($sformatf("output word expected 0x%08h received 0x%08h", expected_words[0], out_data));
        end
        void'(expected_words.pop_front());
      end
    end
  end

  // STREAM STEPS
  // Every step starts and ends 1 ns after a clk_fab edge.
  task automatic align_fabric();
    @(posedge clk_fab);
    #(DRIVE_DELAY);
  endtask

  task automatic send_word(input logic [1:0] tag, input logic [31:0] data);
    int waited;
    in_valid = 1'b1;
    in_tag = tag;
    in_data = data;
    waited = 0;
    forever begin
      @(posedge clk_fab);
      if (in_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > WORD_EDGES) begin
        note_fault($sformatf("input word 0x%08h not taken in %0d clk_fab edges", data, WORD_EDGES));
        break;
      end
    end
    #(DRIVE_DELAY);
    in_valid = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int count, input int address);
    return {kind, count[11:0], address[15:0]};
  endfunction

  task automatic wait_results();
    int waited;
    waited = 0;
    while (expected_words.size() != 0 && waited < RESULT_EDGES) begin
      align_fabric();
      waited = waited + 1;
    end
    if (expected_words.size() != 0) begin
      note_fault($sformatf("%0d expected output words not shown in %0d clk_fab edges", expected_words.size(), RESULT_EDGES));
      expected_words.delete();
    end
  endtask

  task automatic wait_halted();
    int waited;
    waited = 0;
    while (st_halted !== 1'b1 && waited < HALT_CYCLES) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (st_halted !== 1'b1) begin
      note_fault($sformatf("st_halted still low after %0d clk_core cycles", HALT_CYCLES));
    end
    align_fabric();
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (st_halted !== 1'b0 && waited < HALT_CYCLES) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (st_halted !== 1'b0) begin
      note_fault($sformatf("st_halted still high %0d clk_core cycles after a start packet", HALT_CYCLES));
    end
  endtask

  // PROGRAMS
  function automatic logic [8:0] access(input int pointer, input int step);
    return {step[2:0], pointer[4:0], 1'b1};
  endfunction

  function automatic logic [63:0] mac_operation(input logic [8:0] x, input logic [8:0] y, input logic [8:0] s, input int mac, input int accumulator);
    logic [63:0] word;
    word = '0;
    word[8:0] = x;
    word[17:9] = y;
    word[26:18] = s;
    word[28:27] = mac[1:0];
    word[30:29] = accumulator[1:0];
    return word;
  endfunction

  function automatic logic [63:0] store_operation(input int accumulator);
    logic [63:0] word;
    word = '0;
    word[53:52] = 2'd2;
    word[55:54] = accumulator[1:0];
    return word;
  endfunction

  function automatic logic [63:0] loop_operation(input int loop_end, input int count);
    logic [63:0] word;
    word = '0;
    word[33:31] = 3'd2;
    word[42:34] = loop_end[8:0];
    word[63:48] = count[15:0];
    return word;
  endfunction

  function automatic logic [63:0] halt_operation();
    logic [63:0] word;
    word = '0;
    word[33:31] = 3'd3;
    return word;
  endfunction

  task automatic send_program(input int address, input logic [63:0] operations [$]);
    send_word(HEADER, header(PROGRAM, operations.size(), address));
    foreach (operations[index]) begin
      send_word(PAYLOAD, operations[index][31:0]);
      send_word(PAYLOAD, operations[index][63:32]);
    end
  endtask

  // After a core reset every pointer is 0, so the probe squares data word 0
  // (2.0) and shows 4.0.
  task automatic load_probe();
    send_program(PROBE, '{
      mac_operation(access(0, 0), access(1, 0), NO_ACCESS, MAC_LOAD, 0),
      store_operation(0),
      halt_operation()});
  endtask

  // A long loop that pushes a word every second cycle, so the output FIFO is
  // full and the tile holds at the reset.
  task automatic load_busy();
    send_program(BUSY, '{
      loop_operation(BUSY + 2, 'hFFFF),
      mac_operation(access(0, 0), access(1, 0), NO_ACCESS, MAC_ADD, 1),
      mac_operation(access(0, 0), access(1, 0), NO_ACCESS, MAC_ADD, 1) | store_operation(1)});
  endtask

  // Three words for the output FIFO, then a loop with no stream access, so
  // samples stay in the input FIFO while the sequencer runs. Samples reaching
  // a halted sequencer would be discarded.
  task automatic load_fill();
    send_program(FILL, '{
      mac_operation(access(0, 0), access(0, 0), NO_ACCESS, MAC_LOAD, 2),
      store_operation(2),
      store_operation(2),
      store_operation(2),
      loop_operation(FILL + 5, 'hFFFF),
      mac_operation(access(0, 0), access(0, 0), NO_ACCESS, MAC_ADD, 3),
      halt_operation()});
  endtask

  // Each sample is written at P2 and read back in the same cycle by X, times
  // the coefficient at P1 (circular over four), added into A0 and shown.
  task automatic load_check(input int count);
    send_program(CHECK, '{
      mac_operation(NO_ACCESS, NO_ACCESS, NO_ACCESS, MAC_LOAD, 0),
      loop_operation(CHECK + 3, count),
      mac_operation(access(2, 1), access(1, 1), access(2, 1), MAC_ADD, 0),
      store_operation(0),
      halt_operation()});
    send_word(HEADER, header(REGISTER, 2, 1));
    send_word(PAYLOAD, 32'h0800);
    send_word(PAYLOAD, 32'h0100);
    send_word(HEADER, header(REGISTER, 1, 33));
    send_word(PAYLOAD, 32'h0001);
    send_word(HEADER, header(REGISTER, 2, 41));
    send_word(PAYLOAD, 32'h0004);
    send_word(PAYLOAD, 32'h0000);
  endtask

  // RELEASE PLACEMENT
  // The release lands fabric_phase before a clk_fab edge and core_phase
  // before a clk_core edge. The clk_core phase is set by a stretch that ends
  // before the reset falls, so both clocks run at their own period while the
  // reset is low.
  task automatic place_release(input realtime fabric_phase, input realtime core_phase, input realtime width,
                               output realtime fall_time, output realtime release_time);
    realtime fabric_edge;
    realtime core_edge;
    realtime earliest;
    @(posedge clk_fab);
    fabric_edge = $realtime;
    @(posedge clk_core);
    core_edge = $realtime;
    earliest = core_edge + 2.0 * core_period + width;
    release_time = fabric_edge - fabric_phase
                   + fabric_period * $ceil((earliest - fabric_edge + fabric_phase) / fabric_period);
    release_time = to_picoseconds(release_time);
    core_stretch = to_picoseconds(modulo(release_time + core_phase - core_edge - core_period, core_period));
    fall_time = release_time - width;
    wait_until(fall_time);
  endtask

  // Each reset must hold for four cycles of the slower clock with both
  // clocks running, so the bench stops if it ever gives less.
  task automatic check_width(input string pin, input realtime width, input int core_count, input int fabric_count);
    if (width < 4.0 * slow_period() - 0.0005 || core_count < 4 || fabric_count < 4) begin
      stop_bench($sformatf("%s held %0.3f ns over %0d clk_core and %0d clk_fab edges", pin, width, core_count, fabric_count));
    end
  endtask

  // From the third clk_fab edge after the fall reaches the fabric side until
  // the release, both ports must be closed.
  task automatic check_closed(input realtime fall_time, input realtime release_time);
    int edge_count;
    edge_count = 0;
    while (fabric_rise_time + to_picoseconds(fabric_period) + DRIVE_DELAY < release_time) begin
      @(posedge clk_fab);
      if ($realtime > fall_time) begin
        edge_count = edge_count + 1;
      end
      #(DRIVE_DELAY);
      if (edge_count >= CLOSE_EDGES) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          note_fault($sformatf("in_ready %b out_valid %b at clk_fab edge %0d after the fall", in_ready, out_valid, edge_count));
        end
        discard_outputs = 1'b0;
      end
    end
    if (edge_count < CLOSE_EDGES) begin
      stop_bench("reset released before the ports were checked closed");
    end
  endtask

  // The first edge of each clock after the release must come at its planned
  // phase, or the sweep does not cover what it reports.
  task automatic check_phases(input realtime release_time, input realtime fabric_phase, input realtime core_phase);
    fork
      begin
        @(posedge clk_fab);
        if ($realtime - release_time - fabric_phase > 0.0015 || release_time + fabric_phase - $realtime > 0.0015) begin
          stop_bench($sformatf("clk_fab edge %0.3f ns after the release, planned %0.3f ns", $realtime - release_time, fabric_phase));
        end
      end
      begin
        @(posedge clk_core);
        if ($realtime - release_time - core_phase > 0.0015 || release_time + core_phase - $realtime > 0.0015) begin
          stop_bench($sformatf("clk_core edge %0.3f ns after the release, planned %0.3f ns", $realtime - release_time, core_phase));
        end
      end
    join
  endtask

  // Returns the clk_fab edge after the release at which in_ready is first
  // seen high, or 0 when it stays low for OPEN_EDGES.
  task automatic count_reopening(input realtime release_time, output int opened);
    int edge_count;
    opened = 0;
    edge_count = 0;
    while (opened == 0 && edge_count < OPEN_EDGES) begin
      @(posedge clk_fab);
      if ($realtime > release_time) begin
        edge_count = edge_count + 1;
        #(DRIVE_DELAY);
        if (in_ready === 1'b1) begin
          opened = edge_count;
        end
      end
    end
  endtask

  // REOPENING BOUND
  // The release passes at most four two-stage synchronizers in turn, two
  // into each clock, each landing within three edges of its receiving clock
  // behind one register of the sending side, so in_ready must be high within
  // 8 clk_fab edges and 8 clk_core periods, and 8 clk_fab edges more are
  // allowed for a register stage added on either side.
  function automatic int reopen_bound();
    return 16 + $rtoi($ceil(8.0 * core_period / fabric_period));
  endfunction

  // GROUP TALLY
  string group_name;
  int group_resets;
  int group_late;
  int group_hung;
  int group_other;
  int group_worst;
  int group_bound;
  string first_late;
  string first_hung;
  string first_other;

  task automatic open_group(input string name);
    group_name = name;
    group_resets = 0;
    group_late = 0;
    group_hung = 0;
    group_other = 0;
    group_worst = 0;
    group_bound = reopen_bound();
    first_late = "";
    first_hung = "";
    first_other = "";
  endtask

  task automatic tally(input int opened, input realtime fabric_phase, input realtime core_phase,
                       input logic halted, input logic [8:0] pc);
    string where;
    group_resets = group_resets + 1;
    if (opened > group_worst) begin
      group_worst = opened;
    end
    where = $sformatf("with clk_fab %0.3f ns and clk_core %0.3f ns after the release", fabric_phase, core_phase);
    if (opened == 0) begin
      group_hung = group_hung + 1;
      if (first_hung == "") begin
        first_hung = $sformatf("%s, st_halted %b st_pc %0d", where, halted, pc);
      end
    end else if (opened > group_bound) begin
      group_late = group_late + 1;
      if (first_late == "") begin
        first_late = $sformatf("edge %0d %s", opened, where);
      end
    end
    if (fault != "") begin
      group_other = group_other + 1;
      if (first_other == "") begin
        first_other = $sformatf("%s (%s)", fault, where);
      end
    end
  endtask

  task automatic close_group(input string pin);
    bit failed;
    failed = group_late != 0 || group_hung != 0 || group_other != 0 || group_resets == 0;
    $display("%s: %0d resets, bound %0d, worst %0d, late %0d, hung %0d, other faults %0d",
             group_name, group_resets, group_bound, group_worst, group_late, group_hung, group_other);
    $display("FIGURE reset_reopen_edges %0d %s", group_worst, group_name);
    if (group_hung != 0) begin
      $display("RESET FAIL %s: %0d of %0d %s resets left in_ready low for %0d clk_fab edges, first %s",
               group_name, group_hung, group_resets, pin, OPEN_EDGES, first_hung);
    end
    if (group_late != 0) begin
      $display("RESET FAIL %s: %0d of %0d %s resets opened in_ready past edge %0d, first at %s",
               group_name, group_late, group_resets, pin, group_bound, first_late);
    end
    if (group_other != 0) begin
      $display("RESET FAIL %s: %0d of %0d %s resets with a fault, first %s",
               group_name, group_other, group_resets, pin, first_other);
    end
    if (failed) begin
      failed_groups = failed_groups + 1;
    end
  endtask

  // RECOVERY
  // After a fault both resets are pulsed together, longer than the minimum,
  // until in_ready opens again.
  task automatic recover();
    int opened;
    realtime fall_time;
    realtime release_time;
    in_valid = 1'b0;
    out_ready = 1'b1;
    discard_outputs = 1'b1;
    expected_words.delete();
    for (int attempt = 0; attempt < RECOVERY_TRIES; attempt++) begin
      place_release(fabric_period * (attempt + 0.3) / RECOVERY_TRIES, core_period * 0.37, 8.0 * slow_period(),
                    fall_time, release_time);
      rst_core_n = 1'b0;
      rst_fab_n = 1'b0;
      wait_until(release_time);
      rst_core_n = 1'b1;
      rst_fab_n = 1'b1;
      count_reopening(release_time, opened);
      if (opened != 0) begin
        discard_outputs = 1'b0;
        wait_halted();
        return;
      end
    end
    stop_bench($sformatf("in_ready stays low after %0d resets of both pins", RECOVERY_TRIES));
  endtask

  // CORE RESET
  // A busy reset falls run_cycles after the loop has started, while the
  // output FIFO fills or the tile holds on it. The probe start header waits
  // on in_valid through the release, so the first word after the reopening
  // is taken at the first edge that allows it.
  task automatic core_reset(input bit busy, input int run_cycles, input realtime fabric_phase, input realtime core_phase,
                            input realtime width);
    realtime fall_time;
    realtime release_time;
    int core_before;
    int fabric_before;
    int opened;
    logic halted;
    logic [8:0] pc;

    fault = "";
    if (busy) begin
      send_word(HEADER, header(START, 0, BUSY));
      discard_outputs = 1'b1;
      wait_running();
      repeat (run_cycles) @(posedge clk_core);
    end
    place_release(fabric_phase, core_phase, width, fall_time, release_time);
    if (busy && st_halted !== 1'b0) begin
      note_fault("the loop halted before the reset");
    end

    // closing
    rst_core_n = 1'b0;
    core_before = core_edges;
    fabric_before = fabric_edges;
    fork
      check_skew_split();
      check_closed(fall_time + fabric_skew, release_time);
    join
    in_valid = 1'b1;
    in_tag = HEADER;
    in_data = header(START, 0, PROBE);
    wait_until(release_time);
    check_width("rst_core_n", release_time - fall_time, core_edges - core_before, fabric_edges - fabric_before);

    // reopening
    rst_core_n = 1'b1;
    fork
      check_phases(release_time, fabric_phase, core_phase);
      count_reopening(release_time, opened);
    join
    halted = st_halted;
    pc = st_pc;
    if (opened != 0) begin
      send_word(HEADER, header(START, 0, PROBE));
      expected_words.push_back(FOUR);
      wait_results();
      wait_halted();
    end
    tally(opened, fabric_phase, core_phase, halted, pc);
    if (opened == 0 || fault != "") begin
      recover();
    end
  endtask

  task automatic core_group(input string name, input realtime fabric_ns, input bit skewed, input realtime fabric_delay,
                            input realtime core_delay, input int count, input bit directed = 1'b0);
    set_clocks(CORE_RATED, fabric_ns);
    if (skewed) begin
      start_skew(fabric_delay, core_delay);
    end
    open_group(name);

    // The directed release has clk_fab edges 35.1 ns and clk_core edges
    // 6.3 ns after it, after six clk_fab cycles low, which left in_ready low
    // for good at clk_fab 40 ns on the RTL of release 1.5.
    if (directed) begin
      core_reset(1'b0, 0, 35.1, 6.3, 6.0 * fabric_period);
    end
    for (int index = 0; index < count; index++) begin
      realtime fabric_phase;
      realtime core_phase;
      fabric_phase = fabric_period * (index + 0.5) / count;
      core_phase = core_period * modulo((index + 0.5) * GOLDEN, 1.0);
      core_reset(index % 4 == 3, 5 * (index / 4 % 8), fabric_phase, core_phase, (4 + index % 3) * slow_period());
    end
    close_group("core");
    end_skew();
  endtask

  // FABRIC RESET
  // Before the reset the output FIFO holds the three stored words with
  // out_ready low, and the input FIFO is filled with samples the running loop
  // never takes. The reset loses both, so nothing may be shown afterwards.
  task automatic fabric_reset(input realtime fabric_phase, input realtime core_phase);
    realtime fall_time;
    realtime release_time;
    realtime width;
    int core_before;
    int fabric_before;
    int opened;
    int watched;

    fault = "";

    // FIFOs filled
    out_ready = 1'b0;
    send_word(HEADER, header(START, 0, FILL));
    watched = 0;
    while (out_valid !== 1'b1 && watched < RESULT_EDGES) begin
      align_fabric();
      watched = watched + 1;
    end
    if (out_valid !== 1'b1) begin
      note_fault("out_valid low with three words stored");
    end
    repeat (8) @(posedge clk_core);
    align_fabric();

    // The stream port register can hold a 17th sample on its way into the
    // FIFO, so one more is offered when in_ready stays high after 16.
    for (int sample = 0; sample < 17; sample++) begin
      if (sample == 16) begin
        repeat (4) align_fabric();
        if (in_ready !== 1'b1) begin
          break;
        end
      end
      send_word(SAMPLE, STALE + 32'(sample << 16));
    end
    repeat (4) align_fabric();
    if (in_ready !== 1'b0) begin
      note_fault("in_ready high with 17 samples sent to a loop with no stream access");
    end

    // closing
    width = 4.0 * slow_period();
    place_release(fabric_phase, core_phase, width, fall_time, release_time);
    rst_fab_n = 1'b0;
    core_before = core_edges;
    fabric_before = fabric_edges;
    check_closed(fall_time, release_time);
    in_valid = 1'b1;
    in_tag = HEADER;
    in_data = header(HALT, 0, 0);
    wait_until(release_time);
    check_width("rst_fab_n", release_time - fall_time, core_edges - core_before, fabric_edges - fabric_before);

    // reopening
    rst_fab_n = 1'b1;
    out_ready = 1'b1;
    fork
      check_phases(release_time, fabric_phase, core_phase);
      count_reopening(release_time, opened);
    join
    if (opened != 0) begin
      send_word(HEADER, header(HALT, 0, 0));
      watched = 0;
      while (watched < QUIET_EDGES) begin
        align_fabric();
        watched = watched + 1;
        if (out_valid !== 1'b0) begin
          note_fault($sformatf("out_valid %b at clk_fab edge %0d after the reopening", out_valid, watched));
        end
      end
      wait_halted();

      // tile after the reset
      load_check(2);
      send_word(HEADER, header(START, 0, CHECK));
      expected_words.push_back(32'h3FC00000);   // 3.0 x 0.5
      expected_words.push_back(32'h3E800000);   // 1.5 + 5.0 x -0.25
      send_word(SAMPLE, 32'h40400000);
      send_word(SAMPLE, 32'h40A00000);
      wait_results();
      wait_halted();
      if (st_error !== 1'b0) begin
        note_fault("st_error set after a fabric reset with no packet open");
      end
    end
    tally(opened, fabric_phase, core_phase, st_halted, st_pc);
    if (opened == 0 || fault != "") begin
      recover();
    end
  endtask

  task automatic fabric_group(input string name, input realtime core_ns, input int count);
    set_clocks(core_ns, FABRIC_RATED);
    open_group(name);
    for (int index = 0; index < count; index++) begin
      realtime fabric_phase;
      realtime core_phase;
      fabric_phase = fabric_period * (index + 0.5) / count;
      core_phase = core_period * modulo((index + 0.5) * GOLDEN, 1.0);
      fabric_reset(fabric_phase, core_phase);
    end
    close_group("fabric");
  endtask

  // END TO END
  // Samples 1.0 to 8.0 against coefficients 0.5, -0.25, 2.0 and 1.0 in turn
  // give these running sums, exact in binary32.
  task automatic end_to_end();
    logic [31:0] sums [8] = '{32'h3F000000, 32'h00000000, 32'h40C00000, 32'h41200000,
                              32'h41480000, 32'h41300000, 32'h41C80000, 32'h42040000};
    logic [31:0] samples [8] = '{32'h3F800000, 32'h40000000, 32'h40400000, 32'h40800000,
                                 32'h40A00000, 32'h40C00000, 32'h40E00000, 32'h41000000};
    set_clocks(CORE_RATED, FABRIC_RATED);
    fault = "";
    load_check(8);
    send_word(HEADER, header(START, 0, CHECK));
    foreach (sums[index]) begin
      expected_words.push_back(sums[index]);
    end
    foreach (samples[index]) begin
      send_word(SAMPLE, samples[index]);
    end
    wait_results();
    wait_halted();
    if (st_error !== 1'b0 || st_overflow !== 1'b0) begin
      note_fault($sformatf("st_error %b st_overflow %b after the program", st_error, st_overflow));
    end
    if (fault != "") begin
      $display("RESET FAIL end_to_end: %s", fault);
      failed_groups = failed_groups + 1;
    end else begin
      $display("end_to_end: 8 output words checked");
    end
  endtask

  // SEQUENCE
  initial begin
    realtime fall_time;
    realtime release_time;
    int opened;

    // power-on reset
    place_release(7.3, 2.9, 8.0 * slow_period(), fall_time, release_time);
    wait_until(release_time);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    released = 1'b1;
    count_reopening(release_time, opened);
    if (opened == 0) begin
      recover();
    end
    wait_halted();

    // memories
    send_word(HEADER, header(DATA, 1, 0));
    send_word(PAYLOAD, TWO);
    send_word(HEADER, header(COEFFICIENT, 4, 0));
    send_word(PAYLOAD, HALF);
    send_word(PAYLOAD, MINUS_QUARTER);
    send_word(PAYLOAD, TWO);
    send_word(PAYLOAD, ONE);
    load_probe();
    load_busy();
    load_fill();
    send_word(HEADER, header(START, 0, PROBE));
    expected_words.push_back(FOUR);
    wait_results();
    wait_halted();
    if (fault != "") begin
      stop_bench({"probe program before the sweeps: ", fault});
    end

    // core resets over clk_fab
    core_group("core_fab_20", 20.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_26", 26.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_33", 33.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_40", 40.0, 1'b0, 0.0, 0.0, 400, 1'b1);
    core_group("core_fab_50", 50.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_66", 66.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_80", 80.0, 1'b0, 0.0, 0.0, 400);
    core_group("core_fab_100", 100.0, 1'b0, 0.0, 0.0, 400);

    // core resets with synchronizer skew
    // The group with no delay runs through the force as well, so it must
    // give the counts of core_fab_20.
    core_group("skew_fabric_0", FABRIC_RATED, 1'b1, 0.0, 0.0, 400);
    for (int delay = 2; delay <= 8; delay += 2) begin
      core_group($sformatf("skew_fabric_%0d", delay), FABRIC_RATED, 1'b1, delay, 0.0, 400);
    end
    for (int delay = 2; delay <= 8; delay += 2) begin
      core_group($sformatf("skew_core_%0d", delay), FABRIC_RATED, 1'b1, 0.0, delay, 400);
    end

    // fabric resets over clk_core
    fabric_group("fabric_core_8", CORE_RATED, 100);
    fabric_group("fabric_core_20", 20.0, 100);
    fabric_group("fabric_core_40", 40.0, 100);

    end_to_end();

    if (failed_groups != 0) begin
      $display("%0d groups failed", failed_groups);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
