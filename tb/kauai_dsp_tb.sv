// Top-level testbench that plays one case script against kauai_dsp.
`timescale 1ns / 1ps

module kauai_dsp_tb;

  // LIMITS
  localparam int SCRIPT_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int PROGRESS_LIMIT = 200000;   // core cycles
  localparam int CYCLE_LIMIT = 2000000;     // core cycles
  localparam int QUIET_CYCLES = 64;         // core cycles
  localparam int CLOSE_EDGES = 4;           // clk_fab edges into a reset
  localparam int SYNC_EDGES = 2;            // reset synchronizer stages
  localparam int FABRIC_OPEN_FIRST = 6;     // clk_fab edges out of a fabric reset
  localparam int FABRIC_OPEN_LAST = 7;
  localparam int CORE_OPEN_FIRST = 8;       // clk_fab edges out of a core reset
  localparam int CORE_OPEN_LAST = 10;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_OFFSET = 3.1;
  localparam real DRIVE_DELAY = 1.0;

  // SCRIPT COMMANDS
  localparam logic [7:0] SEND = 8'h00;
  localparam logic [7:0] WAIT_OUT = 8'h01;
  localparam logic [7:0] RST_CORE = 8'h02;
  localparam logic [7:0] RST_FAB = 8'h03;
  localparam logic [7:0] IDLE = 8'h04;
  localparam logic [7:0] FLAGS = 8'h05;
  localparam logic [7:0] READY = 8'h06;
  localparam logic [7:0] VALID = 8'h07;
  localparam logic [7:0] SKIP = 8'h08;
  localparam logic [7:0] RESYNC = 8'h09;
  localparam logic [7:0] MEASURE_START = 8'h0A;
  localparam logic [7:0] MEASURE_STOP = 8'h0B;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] END = 8'hFF;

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
  logic out_ready = 1'b0;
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
  string test_name;
  bit failed = 1'b0;
  bit released = 1'b0;                 // the first reset has ended
  bit finished = 1'b0;
  int core_cycles = 0;
  int progress_cycle = 0;
  int valid_mode = 0;
  int ready_mode = 0;
  logic [48:0] script_memory [SCRIPT_DEPTH];
  logic [32:0] expect_memory [EXPECT_DEPTH];
  int expect_count = 0;
  int expect_index = 0;
  bit skipping = 1'b0;
  int output_count = 0;                // since the start or the last RESYNC
  int received_total = 0;
  int input_total = 0;
  realtime last_word_time = 0.0;
  bit measure_armed = 1'b0;
  bit measure_open = 1'b0;
  realtime measure_first_time = 0.0;
  int measure_first_count = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s at %0.1f ns", test_name, reason, $realtime);
    end
    $finish;
  endtask

  function automatic void note_progress();
    progress_cycle = core_cycles;
  endfunction

  // CLOCKS
  // The period is rounded to the 1 ps precision and split into two unequal
  // halves where needed, so that 8.333 ns is generated exactly.
  realtime core_period;
  realtime core_high;
  realtime core_rise_time = -1.0;
  realtime fabric_rise_time = -1.0;

  initial begin
    real period_ns;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
    core_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(FABRIC_OFFSET);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_rise_time = $realtime;
      clk_fab = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b0;
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    if (core_cycles - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d core cycles (%0d of %0d expected words received)", PROGRESS_LIMIT, expect_index, expect_count));
    end
    if (core_cycles > CYCLE_LIMIT) begin
      fail($sformatf("run exceeds %0d core cycles", CYCLE_LIMIT));
    end
  end

  // STATUS PORTS
  // The error flag may reach irq a cycle or two after st_error, because
  // both are registered.
  int error_without_irq = 0;

  always @(posedge clk_core) begin
    if (released) begin
      if ($isunknown({st_running, st_halted, st_error, st_overflow, st_pc, irq})) begin
        fail("unknown value on a status output");
      end
      if (st_running === 1'b1 && st_halted === 1'b1) begin
        fail("st_running and st_halted both high");
      end
      if (st_error === 1'b1 && irq === 1'b0) begin
        error_without_irq = error_without_irq + 1;
      end else begin
        error_without_irq = 0;
      end
      if (error_without_irq > 2) begin
        fail("st_error high without irq");
      end
    end
  end

  // Every output is driven by a register, so it changes only at an edge of
  // its own clock.
  initial forever begin
    @(st_running or st_halted or st_error or st_overflow or st_pc or irq);
    if (released && $realtime != core_rise_time) begin
      fail("status output changed between clk_core edges");
    end
  end

  initial forever begin
    @(in_ready or out_valid or out_data);
    if (released && $realtime != fabric_rise_time) begin
      fail("stream output changed between clk_fab edges");
    end
  end

  // OUTPUT CHECK
  task automatic take_word(input logic [31:0] data);
    received_total = received_total + 1;
    output_count = output_count + 1;
    last_word_time = $realtime;
    note_progress();
    if (measure_armed) begin
      measure_armed = 1'b0;
      measure_open = 1'b1;
      measure_first_time = $realtime;
      measure_first_count = received_total;
    end
    if (!skipping) begin
      if (expect_index >= expect_count) begin
        fail($sformatf("output word %0d received 0x%08h beyond the %0d expected words", expect_index, data, expect_count));
      end else if (data !== expect_memory[expect_index][31:0]) begin
        fail($sformatf("output word %0d expected 0x%08h received 0x%08h", expect_index, expect_memory[expect_index][31:0], data));
      end
      expect_index = expect_index + 1;
    end
  endtask

  // FABRIC MONITOR
  // Outputs are read at the clk_fab edge, and out_ready is driven 1 ns later.
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  bit hold_pending = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk_fab) begin
    logic ready_now;
    logic valid_now;
    logic [31:0] data_now;
    logic sink_ready;
    logic source_valid;
    bit must_close;
    ready_now = in_ready;
    valid_now = out_valid;
    data_now = out_data;
    sink_ready = out_ready;
    source_valid = in_valid;

    // unknown values
    if (released) begin
      if ($isunknown(ready_now) || $isunknown(valid_now)) begin
        fail("unknown value on in_ready or out_valid");
      end
      if (valid_now === 1'b1 && $isunknown(data_now)) begin
        fail("unknown value on out_data while out_valid is high");
      end
    end

    // ports closed in reset
    // The window runs from the fourth edge after a reset pin falls to the
    // first edge after it rises, because the ports are registered.
    must_close = 1'b0;
    if (rst_core_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
      must_close = must_close || core_low_edges >= CLOSE_EDGES;
    end else begin
      must_close = must_close || core_low_edges >= CLOSE_EDGES;
      core_low_edges = 0;
    end
    if (rst_fab_n === 1'b0) begin
      fabric_low_edges = fabric_low_edges + 1;
      must_close = must_close || fabric_low_edges >= CLOSE_EDGES;
    end else begin
      must_close = must_close || fabric_low_edges >= CLOSE_EDGES;
      fabric_low_edges = 0;
    end
    if (must_close && (ready_now !== 1'b0 || valid_now !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b during reset (rst_core_n %b rst_fab_n %b)", ready_now, valid_now, rst_core_n, rst_fab_n));
    end

    // held word
    // A reset may withdraw a word that is shown, so the check rests while a
    // reset pin is low.
    if (hold_pending && rst_core_n === 1'b1 && rst_fab_n === 1'b1) begin
      if (valid_now !== 1'b1) begin
        fail($sformatf("out_valid fell before word 0x%08h was taken", held_data));
      end else if (data_now !== held_data) begin
        fail($sformatf("out_data changed from 0x%08h to 0x%08h while out_ready was low", held_data, data_now));
      end
    end
    hold_pending = valid_now === 1'b1 && sink_ready !== 1'b1;
    held_data = data_now;

    // transfers
    if (source_valid === 1'b1 && ready_now === 1'b1) begin
      input_total = input_total + 1;
      note_progress();
    end
    // Until the power-on reset reaches the output register, out_valid holds
    // whatever the register powered up with, so no word is taken before the
    // first reset has ended.
    if (released && valid_now === 1'b1 && sink_ready === 1'b1) begin
      take_word(data_now);
    end

    // sink pattern
    #(DRIVE_DELAY);
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = $urandom_range(0, 1) == 0;
      2: out_ready = 1'b0;
      default: out_ready = $urandom_range(0, 9) == 0;
    endcase
  end

  // SCRIPT STEPS
  // Every step starts and ends 1 ns after a clk_fab edge.
  task automatic align_fabric();
    @(posedge clk_fab);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_tag = 2'($urandom_range(0, 3));
    in_data = $urandom();
  endtask

  task automatic send_word(input logic [1:0] tag, input logic [31:0] data);
    bit accepted;
    if (valid_mode == 1) begin
      while ($urandom_range(0, 1) == 0) begin
        align_fabric();
      end
    end
    in_valid = 1'b1;
    in_tag = tag;
    in_data = data;
    accepted = 1'b0;
    while (!accepted) begin
      @(posedge clk_fab);
      accepted = in_ready === 1'b1;
      #(DRIVE_DELAY);

      // withdrawn word
      if (!accepted && valid_mode == 1 && $urandom_range(0, 3) == 0) begin
        drive_idle();
        align_fabric();
        in_valid = 1'b1;
        in_tag = tag;
        in_data = data;
      end
    end
    drive_idle();
  endtask

  // RESET TIMING
  // The kauai-dsp interface (section Resets) closes in_ready within three
  // clk_fab edges of either reset pin falling. Both pins reach the fabric side
  // through a two-stage synchronizer (kauai-dsp plan, section Clocks) ahead of
  // the in_ready register, so in_ready must hold through the second edge and
  // be low after the third.
  task automatic check_closing(input string pin);
    logic ready_before;
    ready_before = in_ready;
    for (int edge_count = 1; edge_count <= SYNC_EDGES + 1; edge_count++) begin
      @(posedge clk_fab);
      #(DRIVE_DELAY);
      if (edge_count <= SYNC_EDGES && ready_before === 1'b1 && in_ready !== 1'b1) begin
        fail($sformatf("in_ready fell at clk_fab edge %0d after %s fell, before its synchronizer", edge_count, pin));
      end
      if (edge_count > SYNC_EDGES && in_ready !== 1'b0) begin
        fail($sformatf("in_ready %b at clk_fab edge %0d after %s fell", in_ready, edge_count, pin));
      end
    end
  endtask

  // The release is counted from the same stage depth. After rst_fab_n rises
  // the fabric side opens at the third clk_fab edge. The core side of the
  // input FIFO sees that through two core stages and opens a core cycle later,
  // and its answer takes two fabric stages and the in_ready register. The
  // three core cycles span one or two fabric periods by phase, so in_ready
  // rises at the sixth or seventh edge. After rst_core_n rises the fabric side
  // first waits for the core logic to leave reset (two core stages, then the
  // acknowledge through two fabric stages) and opens at the fifth or sixth
  // edge, so in_ready rises at the eighth to tenth.
  task automatic check_opening(input string pin, input int first, input int last);
    int opened;
    opened = 0;
    for (int edge_count = 1; edge_count <= last && opened == 0; edge_count++) begin
      @(posedge clk_fab);
      #(DRIVE_DELAY);
      if (in_ready === 1'b1) begin
        opened = edge_count;
      end
    end
    if (opened == 0) begin
      fail($sformatf("in_ready still low %0d clk_fab edges after %s rose", last, pin));
    end else if (opened < first) begin
      fail($sformatf("in_ready rose at clk_fab edge %0d after %s rose, expected edge %0d to %0d", opened, pin, first, last));
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    fork
      repeat (cycles) @(posedge clk_core);
      check_closing("rst_core_n");
    join
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    check_opening("rst_core_n", CORE_OPEN_FIRST, CORE_OPEN_LAST);
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    rst_fab_n = 1'b0;
    check_closing("rst_fab_n");
    repeat (cycles - SYNC_EDGES - 1) @(posedge clk_fab);
    #(DRIVE_DELAY);
    rst_fab_n = 1'b1;
    check_opening("rst_fab_n", FABRIC_OPEN_FIRST, FABRIC_OPEN_LAST);
  endtask

  function automatic logic [4:0] flags_now();
    return {irq, st_overflow, st_error, st_halted, st_running};
  endfunction

  // Quiet means no word shown on the output, room in the input FIFO and
  // steady flags for QUIET_CYCLES core cycles in a row. With st_pc, it must
  // hold steady as well.
  function automatic logic [13:0] status_now(input bit with_pc);
    return {with_pc ? st_pc : 9'd0, flags_now()};
  endfunction

  task automatic check_flags(input logic [4:0] expected, input bit with_pc, input logic [8:0] expected_pc);
    int quiet;
    logic [13:0] previous;
    quiet = 0;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    previous = status_now(with_pc);
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (in_ready === 1'b1 && out_valid === 1'b0 && status_now(with_pc) === previous) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      previous = status_now(with_pc);
    end
    if (previous[4:0] !== expected) begin
      fail($sformatf("flags {irq, st_overflow, st_error, st_halted, st_running} expected %05b received %05b", expected, previous[4:0]));
    end
    if (with_pc && previous[13:5] !== expected_pc) begin
      fail($sformatf("st_pc expected %0d received %0d", expected_pc, previous[13:5]));
    end
    align_fabric();
  endtask

  task automatic stop_measure();
    int words;
    real cycles;
    words = received_total - measure_first_count;
    if (!measure_open || words < 1) begin
      fail("throughput window holds fewer than two output words");
      return;
    end
    cycles = (last_word_time - measure_first_time) / words / core_period;
    $display("FIGURE fir128_cycles_per_output %0d", $rtoi(cycles + 0.5));
    measure_open = 1'b0;
  endtask

  task automatic finish_run();
    if (skipping) begin
      fail("script ends inside SKIP");
    end
    while (expect_index < expect_count) begin
      align_fabric();
    end

    // Trailing words beyond the expected list fail in take_word.
    repeat (QUIET_CYCLES) @(posedge clk_core);
    align_fabric();
    if (!failed) begin
      $display("%s: %0d words sent, %0d words received, expected list at %0d", test_name, input_total, received_total, expect_index);
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  endtask

  // FILES
  task automatic load_case();
    string script_file;
    string expect_file;
    int handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      return;
    end
    script_file = {"tests/cases/", test_name, ".script.hex"};
    expect_file = {"tests/cases/", test_name, ".expect.hex"};
    foreach (script_memory[index]) script_memory[index] = {1'b1, 48'h0};
    foreach (expect_memory[index]) expect_memory[index] = {1'b1, 32'h0};

    handle = $fopen(script_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", script_file});
      return;
    end
    $fclose(handle);
    $readmemh(script_file, script_memory);

    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", expect_file});
      return;
    end
    $fclose(handle);
    $readmemh(expect_file, expect_memory);

    while (expect_count < EXPECT_DEPTH && expect_memory[expect_count][32] == 1'b0) begin
      expect_count = expect_count + 1;
    end
  endtask

  // INTERPRETER
  initial begin
    int line;
    logic [47:0] entry;
    logic [7:0] command;
    logic [31:0] argument;
    int seed;

    load_case();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    drive_idle();

    // power-on reset
    fork
      repeat (12) @(posedge clk_core);
      repeat (8) @(posedge clk_fab);
    join
    align_fabric();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    released = 1'b1;
    note_progress();

    line = 0;
    while (!failed && !finished) begin
      if (line >= SCRIPT_DEPTH || script_memory[line][48] == 1'b1) begin
        fail("script ends without END");
      end
      entry = script_memory[line][47:0];
      command = entry[47:40];
      argument = entry[31:0];
      if (entry[39:34] != 6'd0) begin
        fail($sformatf("script line %0d has nonzero bits 39 to 34", line));
      end

      case (command)
        SEND: begin
          send_word(entry[33:32], argument);
        end
        WAIT_OUT: begin
          while (output_count < argument) begin
            align_fabric();
          end
        end
        RST_CORE: begin
          if (argument < 10) begin
            fail($sformatf("script line %0d holds rst_core_n for %0d cycles", line, argument));
          end
          pulse_core_reset(argument);
        end
        RST_FAB: begin
          if (argument < 4) begin
            fail($sformatf("script line %0d holds rst_fab_n for %0d cycles", line, argument));
          end
          pulse_fabric_reset(argument);
        end
        IDLE: begin
          repeat (argument) begin
            @(posedge clk_core);
            note_progress();
          end
          align_fabric();
        end
        FLAGS: begin
          check_flags(argument[4:0], 1'b0, 9'd0);
        end
        STATUS: begin
          check_flags(argument[4:0], 1'b1, argument[16:8]);
        end
        READY: begin
          ready_mode = argument;
        end
        VALID: begin
          valid_mode = argument;
        end
        SKIP: begin
          skipping = 1'b1;
        end
        RESYNC: begin
          expect_index = expect_index + argument;
          skipping = 1'b0;
          output_count = 0;
        end
        MEASURE_START: begin
          measure_armed = 1'b1;
          measure_open = 1'b0;
        end
        MEASURE_STOP: begin
          stop_measure();
        end
        END: begin
          finish_run();
        end
        default: begin
          fail($sformatf("script line %0d has unknown command 0x%02h", line, command));
        end
      endcase
      note_progress();
      line = line + 1;
    end
  end

endmodule
