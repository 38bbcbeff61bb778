// Testbench that counts program SRAM reads of kauai_dsp against the fetch hold rule.
`timescale 1ns / 1ps

module kauai_fetch_hold_tb;

  // LIMITS
  localparam int STEP_LIMIT = 100000;       // core cycles
  localparam int QUIET_CYCLES = 64;         // core cycles
  localparam int RESET_CYCLES = 16;         // core cycles
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_OFFSET = 3.1;
  localparam real CORE_PERIOD = 8.333;
  localparam real CORE_HIGH = 4.167;
  localparam real DRIVE_DELAY = 1.0;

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
  string scenario_name = "setup";
  bit released = 1'b0;
  bit scenario_failed = 1'b0;
  int scenario_count = 0;
  int failed_count = 0;
  int ready_mode = 0;
  logic [31:0] expected_words [$];
  int words_checked = 0;

  task automatic note_failure(input string reason);
    if (!scenario_failed) begin
      $display("scenario %s: %s at %0.1f ns", scenario_name, reason, $realtime);
    end
    scenario_failed = 1'b1;
  endtask

  task automatic give_up(input string reason);
    note_failure(reason);
    $display("HOLD FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    forever begin
      #(CORE_PERIOD - CORE_HIGH);
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(FABRIC_OFFSET);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b0;
    end
  end

  // PROGRAM SRAM READS
  // A read is a clk_core edge with the macro enabled for reading. It is taken
  // from the macro pins by a hierarchical reference, because no port shows it.
  int program_reads = 0;
  int core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    if (dut.u_prog_ram.u_macro.A_MEN === 1'b1 && dut.u_prog_ram.u_macro.A_REN === 1'b1) begin
      program_reads = program_reads + 1;
    end
  end

  // OUTPUT CHECK
  always @(posedge clk_fab) begin
    logic valid_now;
    logic [31:0] data_now;
    logic sink_ready;
    valid_now = out_valid;
    data_now = out_data;
    sink_ready = out_ready;
    if (released && valid_now === 1'b1 && sink_ready === 1'b1) begin
      if (expected_words.size() == 0) begin
        note_failure($sformatf("unexpected output word 0x%08h", data_now));
      end else begin
        if (data_now !== expected_words[0]) begin
          note_failure($sformatf("output word %0d expected 0x%08h received 0x%08h", words_checked, expected_words[0], data_now));
        end
        void'(expected_words.pop_front());
        words_checked = words_checked + 1;
      end
    end

    // sink pattern
    #(DRIVE_DELAY);
    out_ready = ready_mode != 2;
  end

  // STEPS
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
      if (waited > STEP_LIMIT) begin
        give_up("input word never taken");
      end
    end
    #(DRIVE_DELAY);
    in_valid = 1'b0;
  endtask

  task automatic wait_outputs();
    int start_cycle;
    start_cycle = core_cycles;
    while (expected_words.size() != 0) begin
      align_fabric();
      if (core_cycles - start_cycle > STEP_LIMIT) begin
        give_up($sformatf("%0d expected output words never arrived", expected_words.size()));
      end
    end
  endtask

  // Halted means st_halted high, no word shown and room in the input FIFO for
  // QUIET_CYCLES core cycles in a row.
  task automatic wait_halted();
    int quiet;
    int start_cycle;
    quiet = 0;
    start_cycle = core_cycles;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (st_halted === 1'b1 && st_running === 1'b0 && out_valid === 1'b0 && in_ready === 1'b1) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      if (core_cycles - start_cycle > STEP_LIMIT) begin
        give_up("sequencer never halted");
      end
    end
    if (st_error !== 1'b0) begin
      note_failure("st_error set");
    end
    align_fabric();
  endtask

  task automatic pulse_core_reset();
    int start_cycle;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    start_cycle = core_cycles;
    align_fabric();
    while (in_ready !== 1'b1) begin
      align_fabric();
      if (core_cycles - start_cycle > STEP_LIMIT) begin
        give_up("in_ready never rose after the core reset");
      end
    end
  endtask

  task automatic close_scenario(input int expected_reads);
    int seen;
    string verdict;
    seen = program_reads;
    if (seen != expected_reads) begin
      note_failure("read count differs");
    end
    if (scenario_failed) begin
      failed_count = failed_count + 1;
    end
    verdict = scenario_failed ? "FAIL" : "ok";
    $display("scenario %-20s expected %0d reads, seen %0d reads, %s", scenario_name, expected_reads, seen, verdict);
  endtask

  // INTERPRETER
  initial begin
    string script_file;
    string line;
    string command;
    int handle;
    int line_number;
    int fields;
    int argument;
    int tag;
    logic [31:0] word;

    if (!$value$plusargs("script=%s", script_file)) begin
      script_file = "tests/hold/fetch_hold.script";
    end
    handle = $fopen(script_file, "r");
    if (handle == 0) begin
      give_up({"cannot open ", script_file});
    end

    // power-on reset
    fork
      repeat (12) @(posedge clk_core);
      repeat (8) @(posedge clk_fab);
    join
    align_fabric();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    released = 1'b1;

    line_number = 0;
    forever begin
      if ($fgets(line, handle) == 0) begin
        give_up("script ends without end");
      end
      line_number = line_number + 1;
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command.substr(0, 1) == "//") begin
        continue;
      end

      case (command)
        "send": begin
          if ($sscanf(line, "send %d %h", tag, word) != 2) begin
            give_up($sformatf("script line %0d cannot be read", line_number));
          end
          send_word(tag[1:0], word);
        end
        "expect": begin
          void'($sscanf(line, "expect %h", word));
          expected_words.push_back(word);
        end
        "scenario": begin
          void'($sscanf(line, "scenario %s", scenario_name));
          scenario_failed = 1'b0;
          scenario_count = scenario_count + 1;
        end
        "count": begin
          program_reads = 0;
        end
        "ready": begin
          void'($sscanf(line, "ready %d", ready_mode));
        end
        "idle": begin
          void'($sscanf(line, "idle %d", argument));
          repeat (argument) @(posedge clk_core);
          align_fabric();
        end
        "wait_out": begin
          wait_outputs();
        end
        "halted": begin
          wait_halted();
        end
        "reset_core": begin
          pulse_core_reset();
        end
        "reads": begin
          void'($sscanf(line, "reads %d", argument));
          close_scenario(argument);
        end
        "end": begin
          break;
        end
        default: begin
          give_up($sformatf("script line %0d has unknown command %s", line_number, command));
        end
      endcase
    end
    $fclose(handle);

    if (scenario_count == 0) begin
      $display("no scenario in %s", script_file);
      $display("HOLD FAIL");
    end else if (failed_count != 0) begin
      $display("%0d of %0d scenarios failed", failed_count, scenario_count);
      $display("HOLD FAIL");
    end else begin
      $display("%0d scenarios, %0d output words checked", scenario_count, words_checked);
      $display("HOLD PASS");
    end
    $finish;
  end

endmodule
