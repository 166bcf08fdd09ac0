// pe_array gated register bench

`timescale 1ns / 1ps

module pe_array_gating_tb;
  localparam int SIZE = 16;
  localparam int DEPTH = 12;
  localparam int LATENCY = 5;
  localparam int CYCLES = 6000;

  typedef struct packed {
    logic [4:0] a_addr;
    logic [4:0] b_addr;
    logic [2:0] b_sel;
    logic [7:0] lut;
    logic       invert_b;
    logic       xor_mask;
    logic [4:0] d_addr;
    logic [1:0] dest;
    logic       carry_write;
    logic       masked;
    logic       threshold_bit;
    logic       count_enable;
    logic       count_all;
    logic [3:0] count_row;
  } instruction_t;

  typedef struct packed {
    logic         valid;
    logic [3:0]   row;
    logic [127:0] data;
    logic         plane_mode;
    logic [4:0]   base;
  } load_t;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  instruction_t instruction = '0;
  load_t load = '0;
  wire [79:0] sum_count;
  wire sum_valid;
  wire [1:0] scan_out;

  pe_array dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .instr_a_addr       (instruction.a_addr),
    .instr_b_addr       (instruction.b_addr),
    .instr_b_sel        (instruction.b_sel),
    .instr_lut          (instruction.lut),
    .instr_invert_b     (instruction.invert_b),
    .instr_xor_mask     (instruction.xor_mask),
    .instr_d_addr       (instruction.d_addr),
    .instr_dest         (instruction.dest),
    .instr_carry_write  (instruction.carry_write),
    .instr_masked       (instruction.masked),
    .instr_threshold_bit(instruction.threshold_bit),
    .instr_count_enable (instruction.count_enable),
    .instr_count_all    (instruction.count_all),
    .instr_count_row    (instruction.count_row),
    .load_data          (load.data),
    .load_row           (load.row),
    .load_valid         (load.valid),
    .load_plane_mode    (load.plane_mode),
    .load_base          (load.base),
    .sum_count          (sum_count),
    .sum_valid          (sum_valid),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Reference array, stepped once a cycle
  logic [DEPTH-1:0] memory [SIZE][SIZE];
  logic mask [SIZE][SIZE];
  logic carry [SIZE][SIZE];
  instruction_t issued [$];
  load_t loaded [$];
  logic [80:0] expected [$];
  int errors = 0;
  int counts_checked = 0;
  int idle_checked = 0;
  int cycle = 0;
  int size;

  function automatic logic read_bit(int row, int column, logic [4:0] address);
    return address < DEPTH ? memory[row][column][address] : 1'b0;
  endfunction

  function automatic void clear_reference();
    for (int row = 0; row < size; row++)
      for (int column = 0; column < size; column++) begin
        memory[row][column] = '0;
        mask[row][column] = 1'b0;
        carry[row][column] = 1'b0;
      end
    issued.delete();
    loaded.delete();
    expected.delete();
    for (int i = 0; i < 2; i++) issued.push_back('0);
    loaded.push_back('0);
    for (int i = 0; i < LATENCY - 3; i++) expected.push_back('0);
  endfunction

  // Execute the instruction of the row stage and land the load of the edge stage
  function automatic void step_reference();
    instruction_t op = issued.pop_front();
    load_t row_load = loaded.pop_front();
    logic [DEPTH-1:0] next_memory [SIZE][SIZE];
    logic next_mask [SIZE][SIZE];
    logic next_carry [SIZE][SIZE];
    logic [79:0] counts = '0;
    for (int row = 0; row < size; row++)
      for (int column = 0; column < size; column++) begin
        logic a, b, flip, a_prime, b_prime, result, majority, write_ok;
        logic counted;
        a = read_bit(row, column, op.a_addr);
        case (op.b_sel)
          3'd0: b = read_bit(row, column, op.b_addr);
          3'd1: b = row > 0 ? read_bit(row - 1, column, op.a_addr) : 1'b0;
          3'd2: b = column < SIZE - 1 ? read_bit(row, column + 1, op.a_addr) : 1'b0;
          3'd3: b = row < SIZE - 1 ? read_bit(row + 1, column, op.a_addr) : 1'b0;
          3'd4: b = column > 0 ? read_bit(row, column - 1, op.a_addr) : 1'b0;
          3'd5: b = op.threshold_bit;
          3'd6: b = mask[row][column];
          default: b = 1'b0;
        endcase
        flip = op.xor_mask & mask[row][column];
        a_prime = a ^ flip;
        b_prime = b ^ op.invert_b ^ flip;
        result = op.lut[{a_prime, b_prime, carry[row][column]}];
        majority = (a_prime & b_prime) | (a_prime & carry[row][column]) | (b_prime & carry[row][column]);
        write_ok = !op.masked || mask[row][column];
        next_memory[row][column] = memory[row][column];
        next_mask[row][column] = mask[row][column];
        next_carry[row][column] = carry[row][column];
        if (op.dest == 2'd1 && write_ok && op.d_addr < DEPTH)
          next_memory[row][column][op.d_addr] = result;
        if (op.dest == 2'd2)
          next_mask[row][column] = result;
        if (op.dest == 2'd3 && write_ok)
          next_carry[row][column] = result;
        else if (op.carry_write && write_ok)
          next_carry[row][column] = majority;
        counted = op.count_enable && (op.count_all || op.count_row == 4'(row)) && result;
        counts[5 * column +: 5] += 5'(counted);
        if (row_load.valid && row_load.row == 4'(row))
          for (int offset = 0; offset < 8; offset++) begin
            int address = row_load.base + offset;
            logic value = row_load.plane_mode ? row_load.data[column] : row_load.data[8 * column + offset];
            // The instruction's memory write wins where both hit one bit
            if ((offset == 0 || !row_load.plane_mode) && address < DEPTH
                && !(op.dest == 2'd1 && write_ok && address == int'(op.d_addr)))
              next_memory[row][column][address] = value;
          end
      end
    memory = next_memory;
    mask = next_mask;
    carry = next_carry;
    expected.push_back({op.count_enable, op.count_enable ? counts : 80'd0});
  endfunction

  // Present one cycle, then check the pins against the reference
  task automatic present(instruction_t op, load_t row_load = '0);
    instruction <= op;
    load <= row_load;
    issued.push_back(op);
    loaded.push_back(row_load);
    @(posedge clk);
    #(period_ns / 4.0);
    step_reference();
    begin
      logic [80:0] wanted = expected.pop_front();
      if ({sum_valid, sum_count} !== wanted) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: sum_valid %b sum_count %h, expected %b %h",
                   cycle, sum_valid, sum_count, wanted[80], wanted[79:0]);
      end
      if (wanted[80]) counts_checked++;
      else idle_checked++;
    end
    cycle++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) present('0);
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    instruction <= '0;
    load <= '0;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst_n <= 1'b1;
    clear_reference();
  endtask

  function automatic instruction_t operation(logic [7:0] lut, logic [1:0] dest, logic [4:0] a_addr = 0,
                                             logic [4:0] d_addr = 0);
    instruction_t op = '0;
    op.lut = lut;
    op.dest = dest;
    op.a_addr = a_addr;
    op.d_addr = d_addr;
    return op;
  endfunction

  function automatic instruction_t count(logic [7:0] lut, logic all, logic [3:0] row = 0,
                                         logic [4:0] a_addr = 0);
    instruction_t op = operation(lut, 2'd0, a_addr);
    op.count_enable = 1'b1;
    op.count_all = all;
    op.count_row = row;
    return op;
  endfunction

  function automatic load_t new_load(logic [3:0] row, logic [127:0] data, logic [4:0] base, logic plane_mode);
    load_t value;
    value.valid = 1'b1;
    value.row = row;
    value.data = data;
    value.base = base;
    value.plane_mode = plane_mode;
    return value;
  endfunction

  // Toggle carry once, then idle, so that a copy held over the idle cycle shows twice
  task automatic run_single_writes();
    $display("directed: single writes followed by idle cycles");
    present(operation(8'h55, 2'd3));
    idle(3);
    present(count(8'hAA, 1'b1));
    idle(6);
    present(operation(8'h55, 2'd3));
    present(operation(8'h0F, 2'd2));
    idle(1);
    present(count(8'hAA, 1'b1));
    present(count(8'hCC, 1'b1));
    idle(6);
    present(operation(8'h55, 2'd1, 5'd0, 5'd3));
    idle(2);
    present(count(8'hF0, 1'b1, 4'd0, 5'd3));
    idle(6);
  endtask

  // Count all rows, then single rows, back to back and apart
  task automatic run_row_counts();
    $display("directed: all-row and single-row counts");
    present(operation(8'hFF, 2'd3));
    present(count(8'hAA, 1'b1));
    present(count(8'hAA, 1'b0, 4'd5));
    idle(1);
    present(count(8'hAA, 1'b0, 4'd15));
    idle(4);
    present(count(8'hAA, 1'b1));
    idle(2);
    present(count(8'hAA, 1'b0, 4'd0));
    idle(6);
  endtask

  // Load the same address twice across idle cycles, right after reset
  task automatic run_loads();
    $display("directed: loads between idle cycles");
    present('0, new_load(4'd2, {128{1'b1}}, 5'd0, 1'b0));
    idle(2);
    present('0, new_load(4'd2, 128'd0, 5'd0, 1'b1));
    idle(2);
    present(count(8'hF0, 1'b1, 4'd0, 5'd0));
    present(count(8'hF0, 1'b1, 4'd0, 5'd1));
    idle(6);
  endtask

  // Issue random instructions with idle runs between them. Loads come after
  // instructions that write no memory bit or carry, or with beside set after
  // any instruction, so that they land at the edge of its writes.
  task automatic run_random(int cycles, logic beside = 1'b0);
    instruction_t last = '0;
    int report = cycle + 2000;
    $display("random: %0d cycles", cycles);
    while (cycle < cycles) begin
      instruction_t op = '0;
      load_t row_load = '0;
      int choice = $urandom_range(0, 9);
      if (choice < 3) begin
        op = '0;
        op.a_addr = 5'($urandom_range(0, 15));
        op.lut = 8'($urandom);
        op.b_sel = 3'($urandom);
      end else begin
        op = instruction_t'(39'({$urandom, $urandom}));
        op.a_addr = 5'($urandom_range(0, 14));
        op.b_addr = 5'($urandom_range(0, 14));
        op.d_addr = 5'($urandom_range(0, 14));
        op.count_enable = choice >= 7;
      end
      if ((beside || (last.dest == 2'd0 && !last.carry_write)) && $urandom_range(0, 5) == 0)
        row_load = new_load(4'($urandom), {$urandom, $urandom, $urandom, $urandom}, 5'($urandom_range(0, 13)),
                            1'($urandom));
      present(op, row_load);
      last = op;
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 5));
      if (cycle >= report) begin
        $display("cycle %0d, %0d errors", cycle, errors);
        report += 2000;
      end
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    size = SIZE;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("pe_array gating bench, seed %0d", seed);
    repeat (2) @(posedge clk);
    apply_reset();
    run_loads();
    run_single_writes();
    run_row_counts();
    run_random(CYCLES / 2);

    // Reset in mid-run with the copies and counts busy
    $display("reset: in mid-run");
    present(operation(8'h55, 2'd3));
    present(count(8'hAA, 1'b1));
    apply_reset();
    run_loads();
    run_single_writes();
    run_random(CYCLES);
    $display("random: loads beside writes");
    run_random(CYCLES + CYCLES / 2, 1'b1);
    idle(LATENCY + 2);

    $display("%0d counts and %0d idle cycles checked, %0d errors", counts_checked, idle_checked, errors);
    if (errors == 0 && counts_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(period_ns * (4 * CYCLES + 1000));
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end
endmodule
