// Program fetch, decode and issue into the A stage, with one zero-overhead loop.
module kauai_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // program memory
  output logic        program_enable,
  output logic        program_write,
  output logic [8:0]  program_address,
  output logic [63:0] program_write_data,
  input  logic [63:0] program_read_data,

  // loader
  input  logic        loader_request,
  output logic        loader_grant,
  output logic        halted,
  input  logic        start_request,
  input  logic [8:0]  start_address,
  input  logic        resume_request,
  input  logic        halt_request,
  input  logic        load_program_valid,
  input  logic [8:0]  load_program_address,
  input  logic [63:0] load_program_data,

  // input stream head
  input  logic        head_valid,
  input  logic [1:0]  head_tag,

  // datapath
  input  logic        stall,
  input  logic        busy,
  output logic [8:0]  d_x,
  output logic [8:0]  d_y,
  output logic [8:0]  d_s,
  output logic [8:0]  d_z,
  output logic        a_valid,
  output logic [8:0]  a_x,
  output logic [8:0]  a_y,
  output logic [8:0]  a_s,
  output logic [8:0]  a_z,
  output logic [1:0]  a_mac_op,
  output logic [1:0]  a_mac_accumulator,
  output logic [1:0]  a_store_op,
  output logic [1:0]  a_store_accumulator,

  // status
  output logic        running_unpaused,
  output logic        issue,
  output logic [8:0]  issue_address,
  output logic        signal
);

  localparam logic [2:0] CONTROL_JUMP = 3'd1;
  localparam logic [2:0] CONTROL_LOOP = 3'd2;
  localparam logic [2:0] CONTROL_HALT = 3'd3;
  localparam logic [2:0] CONTROL_SIGNAL = 3'd4;

  logic        running;
  logic [8:0]  fetch_address;       // last address read, or the next one while refetch is set
  logic        refetch;
  logic [63:0] operation;           // captured at the program memory outputs
  logic [8:0]  decode_address;
  logic        decode_valid;
  logic [8:0]  loop_start;
  logic [8:0]  loop_end;
  logic [15:0] loop_count;

  // DECODE
  logic [2:0]  control;
  logic [8:0]  target;
  logic [15:0] count_field;
  logic        decode_jump;
  logic        decode_loop;
  logic        decode_halt;
  logic        decode_stream;
  logic        sample_ready;
  logic        sample_wait;
  logic        pause;
  logic        advance;

  assign control = operation[33:31];
  assign target = operation[42:34];
  assign count_field = operation[63:48];

  assign decode_jump = decode_valid & (control == CONTROL_JUMP);
  assign decode_loop = decode_valid & (control == CONTROL_LOOP);
  assign decode_halt = decode_valid & (control == CONTROL_HALT);
  assign decode_stream = decode_valid & operation[18];

  // An operation with a stream-in access also waits while the one in A still holds the sample
  // at the head, because that sample leaves the FIFO only when A is served.
  assign sample_ready = head_valid & (head_tag == 2'd0) & ~(a_valid & a_s[0]);
  assign sample_wait = decode_stream & ~sample_ready;

  assign pause = running & loader_request;
  assign advance = running & ~pause & ~stall & ~sample_wait;
  assign issue = advance & decode_valid;

  // ACCESS FIELDS
  // A loop operation carries its count where Z and store_op would be, so both are cleared.
  // The address unit reads its registers with these fields while the operation is still in D.
  assign d_x = operation[8:0];
  assign d_y = operation[17:9];
  assign d_s = operation[26:18];
  assign d_z = decode_loop ? 9'd0 : operation[51:43];

  // FETCH
  logic [8:0]  incremented;
  logic [8:0]  loop_start_effective;
  logic [8:0]  loop_end_effective;
  logic [15:0] count_loaded;
  logic [15:0] count_effective;
  logic        loop_more;
  logic        loop_back;
  logic [8:0]  next_address;

  // A loop operation in D reaches the loop-end compare in the same cycle, so that a body of
  // one operation right after it loops back at its first fetch.
  assign count_loaded = count_field - {15'd0, count_field != 16'd0};
  assign loop_start_effective = decode_loop ? decode_address + 9'd1 : loop_start;
  assign loop_end_effective = decode_loop ? target : loop_end;
  assign count_effective = decode_loop ? count_loaded : loop_count;
  assign loop_more = decode_loop ? (count_field[15:1] != 15'd0) : (loop_count != 16'd0);

  // The delay slot of a jump and the operation after a halt take no loop-back.
  assign loop_back = ~refetch & ~decode_jump & ~decode_halt & loop_more & (fetch_address == loop_end_effective);

  assign incremented = fetch_address + {8'd0, ~refetch};
  assign next_address = decode_jump ? target : (loop_back ? loop_start_effective : incremented);

  // FETCH HOLD
  // A loop of one operation that already stands in the operation register would read the same
  // word at every loop-back. The flag is set one fetch ahead, from registers only, and keeps the
  // program memory and the operation register idle while it stands. The word is taken as current
  // only after a read since the last program load, since a halt can be left by resume as well as
  // by start.
  logic fetch_hold;
  logic program_current;

  always_ff @(posedge clk) begin
    if (!rst_n || load_program_valid) begin
      program_current <= 1'b0;
    end else if (program_enable) begin
      program_current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running || pause || start_request || load_program_valid) begin
      fetch_hold <= 1'b0;
    end else if (advance) begin
      fetch_hold <= loop_back & ~decode_loop & decode_valid & program_current
                  & (decode_address == fetch_address) & (loop_start == fetch_address)
                  & (loop_count != 16'd1);
    end
  end

  assign program_enable = (advance & ~fetch_hold) | load_program_valid;
  assign program_write = load_program_valid;
  assign program_address = load_program_valid ? load_program_address : next_address;
  assign program_write_data = load_program_data;

  // fetch address and stage valid flags
  logic fetch_clk;

  kauai_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (advance | start_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_address <= 9'd0;
      refetch <= 1'b1;
      decode_valid <= 1'b0;
    end else if (start_request) begin
      fetch_address <= start_address;
      refetch <= 1'b1;
      decode_valid <= 1'b0;
    end else if (decode_halt) begin
      fetch_address <= decode_address + 9'd1;
      refetch <= 1'b1;
      decode_valid <= 1'b0;
    end else begin
      fetch_address <= next_address;
      refetch <= 1'b0;
      decode_valid <= ~refetch;
    end
  end

  // operation register
  logic operation_clk;

  kauai_clock_gate u_operation_gate (
    .clk       (clk),
    .enable    (advance & ~fetch_hold),
    .scan_en   (scan_en),
    .gated_clk (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation <= program_read_data;
    decode_address <= fetch_address;
  end

  // LOOP STATE
  logic loop_clk;

  kauai_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    ((advance & (decode_loop | loop_back)) | start_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n || start_request) begin
      loop_start <= 9'd0;
      loop_end <= 9'd0;
      loop_count <= 16'd0;
    end else begin
      loop_start <= loop_start_effective;
      loop_end <= loop_end_effective;
      loop_count <= count_effective - {15'd0, loop_back};
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_request || resume_request) begin
      running <= 1'b1;
    end else if (halt_request || (issue && decode_halt)) begin
      running <= 1'b0;
    end
  end

  assign halted = ~running;
  assign running_unpaused = running & ~loader_request;
  assign loader_grant = (halted | loader_request) & ~a_valid & ~busy;

  // A STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!stall) begin
      a_valid <= issue;
    end
  end

  logic issue_clk;

  kauai_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    a_x <= d_x;
    a_y <= d_y;
    a_s <= d_s;
    a_mac_op <= operation[28:27];
    a_mac_accumulator <= operation[30:29];
    a_z <= d_z;
    a_store_op <= decode_loop ? 2'd0 : operation[53:52];
    a_store_accumulator <= operation[55:54];
  end

  assign issue_address = decode_address;
  assign signal = issue & (control == CONTROL_SIGNAL);

endmodule
