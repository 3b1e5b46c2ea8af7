// Inversionless Berlekamp-Massey key equation solver folded onto RS_KES_MULTS GF(2^8) multipliers.
module fec_kes #(
  parameter int RS_KES_MULTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         syn_ready,
  input  logic [127:0] syn_data,
  input  logic         syn_first,
  input  logic         syn_shift,
  input  logic         syn_short,
  input  logic [1:0]   syn_slot,
  input  logic         fec_pending,       // frame decision not made yet
  input  logic         fec_on,            // decided FEC indication
  output logic         syn_take,
  output logic [215:0] slot_lambda,       // slot s, coefficient j at bits 72s+8j+7:72s+8j
  output logic [191:0] slot_omega,        // slot s, coefficient j at bits 64s+8j+7:64s+8j
  output logic [2:0]   slot_worked,
  output logic [2:0]   slot_locator_ok,
  output logic [11:0]  slot_degree
);

  localparam int MULTS         = RS_KES_MULTS;
  localparam int ROUND_ITEMS   = 18;                            // nine discrepancy and nine scaling products
  localparam int ROUND_CYCLES  = (ROUND_ITEMS + MULTS - 1) / MULTS;
  localparam int SCALE_ITEMS   = 15;
  localparam int SCALE_CYCLES  = (SCALE_ITEMS + MULTS - 1) / MULTS;

  localparam logic [1:0] PHASE_DISCREPANCY = 2'd0;
  localparam logic [1:0] PHASE_UPDATE      = 2'd1;
  localparam logic [1:0] PHASE_OMEGA       = 2'd2;
  localparam logic [1:0] PHASE_SCALE       = 2'd3;

  // FIELD TABLES
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [2047:0] power_table();
    logic [2047:0] table_bits;
    logic [7:0]    value;
    table_bits = '0;
    value = 8'd1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[8*exponent +: 8] = value;
      value = gf_mul(value, 8'h02);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] POWER = power_table();

  // The Chien search starts from lane 0 of the codeword's first word, which lies 255, 259 or 119
  // positions above the last byte, so the polynomials are scaled by alpha^(-4j) or alpha^(-119j).
  function automatic logic [7:0] scale_constant(input logic shift, input logic short_word, input int power);
    if (short_word) begin
      return POWER[8*((136 * power) % 255) +: 8];
    end else if (shift) begin
      return POWER[8*((251 * power) % 255) +: 8];
    end
    return 8'd1;
  endfunction

  // OPERAND SOURCES
  // Multiplier operands, result routes and scaling constants are decoded a cycle ahead into one-hot
  // flops, so the state decode stays out of the multiplier stage.
  localparam int A_LAMBDA    = 0;
  localparam int A_SCALED    = 9;
  localparam int A_DELTA     = 18;
  localparam int A_SOURCES   = 19;
  localparam int B_RING      = 0;
  localparam int B_GAMMA     = 16;
  localparam int B_PREVIOUS  = 17;
  localparam int B_CONSTANT  = 25;                               // none, shift, short for each scaling cycle
  localparam int B_SOURCES   = B_CONSTANT + 3 * SCALE_CYCLES;

  // Scaling item k multiplies lambda_(k+1) for k < 8, else omega_(k-7).
  function automatic int scale_power(input int item);
    return (item < 8) ? item + 1 : item - 7;
  endfunction

  // CONTROL
  logic       busy;
  logic [1:0] phase;
  logic [3:0] round;
  logic [1:0] step;
  logic [2:0] row;
  logic [1:0] work_slot;
  logic       work_shift;
  logic       work_short;
  logic       finishing;
  logic       take_work;
  logic       nonzero_syndromes;
  logic       last_discrepancy;
  logic [4:0] round_items;
  logic       next_busy;
  logic [1:0] next_phase;
  logic [3:0] next_round;
  logic [1:0] next_step;
  logic [2:0] next_row;
  logic       next_shift;
  logic       next_short;

  assign round_items      = (round >= 4'd8) ? 5'd18 : {round, 1'b0} + 5'd2;
  assign last_discrepancy = (7'(step) + 7'd1) * 7'(MULTS) >= 7'(round_items);
  assign finishing        = busy && (phase == PHASE_SCALE) && (step == 2'(SCALE_CYCLES - 1));
  assign syn_take         = syn_ready && (!busy || finishing);

  // A set with all syndromes zero is taken but not solved. Its slot is marked not worked, which leaves
  // the codeword uncorrected and keeps the solver and both pass gates closed.
  assign nonzero_syndromes = |syn_data;
  assign take_work         = syn_take && nonzero_syndromes && (syn_first || fec_pending || fec_on);

  assign next_shift       = take_work ? syn_shift : work_shift;
  assign next_short       = take_work ? syn_short : work_short;

  always_comb begin
    next_busy  = busy;
    next_phase = phase;
    next_round = round;
    next_step  = step;
    next_row   = row;
    if (flush) begin
      next_busy = 1'b0;
    end else if (take_work) begin
      next_busy  = 1'b1;
      next_phase = PHASE_DISCREPANCY;
      next_round = 4'd1;
      next_step  = 2'd0;
    end else if (busy) begin
      case (phase)
        PHASE_DISCREPANCY: begin
          if (last_discrepancy) begin
            next_phase = PHASE_UPDATE;
          end
          next_step = last_discrepancy ? 2'd0 : step + 2'd1;
        end
        PHASE_UPDATE: begin
          next_phase = (round == 4'd15) ? PHASE_OMEGA : PHASE_DISCREPANCY;
          next_round = round + 4'd1;
          next_row   = 3'd0;
        end
        PHASE_OMEGA: begin
          if (row == 3'd7) begin
            next_phase = PHASE_SCALE;
          end
          next_row = row + 3'd1;
        end
        default: begin
          next_busy = !finishing;
          next_step = step + 2'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      phase      <= PHASE_DISCREPANCY;
      round      <= 4'd1;
      step       <= 2'd0;
      row        <= 3'd0;
      work_slot  <= 2'd0;
      work_shift <= 1'b0;
      work_short <= 1'b0;
    end else begin
      busy       <= next_busy;
      phase      <= next_phase;
      round      <= next_round;
      step       <= next_step;
      row        <= next_row;
      work_shift <= next_shift;
      work_short <= next_short;
      if (take_work && !flush) begin
        work_slot <= syn_slot;
      end
    end
  end

  // ROUTE DECODE
  logic [MULTS-1:0][A_SOURCES-1:0] next_a_select;
  logic [MULTS-1:0][B_SOURCES-1:0] next_b_select;
  logic [MULTS-1:0]                next_to_delta;
  logic [8:0][MULTS-1:0]           next_to_lambda;
  logic [8:0][MULTS-1:0]           next_to_scaled;
  logic [MULTS-1:0][A_SOURCES-1:0] a_select;
  logic [MULTS-1:0][B_SOURCES-1:0] b_select;
  logic [MULTS-1:0]                to_delta;
  logic [8:0][MULTS-1:0]           to_lambda;
  logic [8:0][MULTS-1:0]           to_scaled;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      next_to_lambda[j] = '0;
      next_to_scaled[j] = '0;
    end
    next_to_delta = '0;
    for (int m = 0; m < MULTS; m++) begin
      next_a_select[m] = '0;
      next_b_select[m] = '0;
      case (next_phase)
        PHASE_DISCREPANCY: begin
          for (int cycle = 0; cycle < ROUND_CYCLES; cycle++) begin
            if (next_step == 2'(cycle) && cycle * MULTS + m < ROUND_ITEMS) begin
              next_a_select[m][A_LAMBDA + (cycle * MULTS + m) / 2] = 1'b1;
              if ((cycle * MULTS + m) % 2 == 0) begin
                next_b_select[m][B_RING + (cycle * MULTS + m) / 2] = 1'b1;
                next_to_delta[m] = 1'b1;
              end else begin
                next_b_select[m][B_GAMMA] = 1'b1;
                next_to_scaled[(cycle * MULTS + m) / 2][m] = 1'b1;
              end
            end
          end
        end
        PHASE_UPDATE: begin
          if (m < 8) begin
            next_a_select[m][A_DELTA] = 1'b1;
            next_b_select[m][B_PREVIOUS + m % 8] = 1'b1;
          end
        end
        PHASE_OMEGA: begin
          if (m < 8 && 3'(m) <= next_row) begin
            next_a_select[m][A_LAMBDA + m % 9] = 1'b1;
            next_b_select[m][B_RING + m % 16] = 1'b1;
          end
        end
        default: begin
          for (int cycle = 0; cycle < SCALE_CYCLES; cycle++) begin
            if (next_step == 2'(cycle) && cycle * MULTS + m < SCALE_ITEMS) begin
              if (cycle * MULTS + m < 8) begin
                next_a_select[m][A_LAMBDA + scale_power(cycle * MULTS + m)] = 1'b1;
                next_to_lambda[scale_power(cycle * MULTS + m)][m] = 1'b1;
              end else begin
                next_a_select[m][A_SCALED + scale_power(cycle * MULTS + m)] = 1'b1;
                next_to_scaled[scale_power(cycle * MULTS + m)][m] = 1'b1;
              end
              next_b_select[m][B_CONSTANT + 3 * cycle + (next_short ? 2 : (next_shift ? 1 : 0))] = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MULTS; m++) begin
        a_select[m] <= '0;
        b_select[m] <= '0;
      end
      for (int j = 0; j < 9; j++) begin
        to_lambda[j] <= '0;
        to_scaled[j] <= '0;
      end
      to_delta <= '0;
    end else begin
      for (int m = 0; m < MULTS; m++) begin
        a_select[m] <= next_a_select[m];
        b_select[m] <= next_b_select[m];
      end
      for (int j = 0; j < 9; j++) begin
        to_lambda[j] <= next_to_lambda[j];
        to_scaled[j] <= next_to_scaled[j];
      end
      to_delta <= next_to_delta;
    end
  end

  // CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || take_work),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // MULTIPLIERS
  logic [8:0][7:0]  lambda;
  logic [8:0][7:0]  scaled;        // gamma times lambda, then omega before scaling
  logic [7:0][7:0]  previous;      // correction polynomial B
  logic [15:0][7:0] ring;          // ring[j] holds S_(r-j)
  logic [7:0] gamma;
  logic [7:0] delta;
  logic [4:0] length;
  logic [7:0] operand_a [MULTS];
  logic [7:0] operand_b [MULTS];
  logic [7:0] product [MULTS];

  always_comb begin
    for (int m = 0; m < MULTS; m++) begin
      operand_a[m] = {8{a_select[m][A_DELTA]}} & delta;
      operand_b[m] = {8{b_select[m][B_GAMMA]}} & gamma;
      for (int j = 0; j < 9; j++) begin
        operand_a[m] = operand_a[m] | ({8{a_select[m][A_LAMBDA + j]}} & lambda[j]);
        operand_a[m] = operand_a[m] | ({8{a_select[m][A_SCALED + j]}} & scaled[j]);
      end
      for (int j = 0; j < 16; j++) begin
        operand_b[m] = operand_b[m] | ({8{b_select[m][B_RING + j]}} & ring[j]);
      end
      for (int j = 0; j < 8; j++) begin
        operand_b[m] = operand_b[m] | ({8{b_select[m][B_PREVIOUS + j]}} & previous[j]);
      end
      for (int cycle = 0; cycle < SCALE_CYCLES; cycle++) begin
        for (int kind = 0; kind < 3; kind++) begin
          operand_b[m] = operand_b[m] | ({8{b_select[m][B_CONSTANT + 3 * cycle + kind]}}
                                         & scale_constant(kind == 1, kind == 2, scale_power(cycle * MULTS + m)));
        end
      end
      product[m] = gf_mul(operand_a[m], operand_b[m]);
    end
  end

  // NEXT STATE
  logic [7:0] lambda_next [9];
  logic [7:0] scaled_next [9];
  logic [7:0] delta_sum;
  logic [7:0] omega_sum;
  logic       lengthen;

  assign lengthen = (delta != 8'd0) && ({length, 1'b0} <= {2'd0, round});

  always_comb begin
    delta_sum = (step == 2'd0) ? 8'd0 : delta;
    omega_sum = 8'd0;
    for (int m = 0; m < MULTS; m++) begin
      if (to_delta[m]) begin
        delta_sum = delta_sum ^ product[m];
      end
      if (m < 8) begin
        omega_sum = omega_sum ^ product[m];
      end
    end
    for (int j = 0; j < 9; j++) begin
      lambda_next[j] = lambda[j];
      scaled_next[j] = scaled[j];
      for (int m = 0; m < MULTS; m++) begin
        if (to_lambda[j][m]) begin
          lambda_next[j] = product[m];
        end
        if (to_scaled[j][m]) begin
          scaled_next[j] = product[m];
        end
      end
    end
    if (phase == PHASE_UPDATE) begin
      lambda_next[0] = scaled[0];
      for (int j = 1; j < 9; j++) begin
        lambda_next[j] = scaled[j] ^ product[j - 1];
      end
      for (int j = 0; j < 9; j++) begin
        scaled_next[j] = 8'd0;
      end
    end
    if (phase == PHASE_OMEGA) begin
      for (int j = 0; j < 8; j++) begin
        if (row == 3'(j)) begin
          scaled_next[j] = omega_sum;
        end
      end
    end
  end

  // SOLVER REGISTERS
  // Loading starts at round 1: round 0 always gives lambda = 1 + S_0 x.
  logic [7:0] first_syndrome;

  assign first_syndrome = syn_data[7:0];

  always_ff @(posedge gclk) begin
    if (take_work) begin
      lambda[0] <= 8'd1;
      lambda[1] <= first_syndrome;
      for (int j = 2; j < 9; j++) begin
        lambda[j] <= 8'd0;
      end
      for (int j = 0; j < 9; j++) begin
        scaled[j] <= 8'd0;
      end
      previous[0] <= (first_syndrome != 8'd0) ? 8'd1 : 8'd0;
      previous[1] <= (first_syndrome != 8'd0) ? 8'd0 : 8'd1;
      for (int j = 2; j < 8; j++) begin
        previous[j] <= 8'd0;
      end
      gamma       <= (first_syndrome != 8'd0) ? first_syndrome : 8'd1;
      length      <= (first_syndrome != 8'd0) ? 5'd1 : 5'd0;
      for (int j = 0; j < 16; j++) begin
        ring[j] <= syn_data[8*((17 - j) % 16) +: 8];
      end
      delta <= 8'd0;
    end else begin
      for (int j = 0; j < 9; j++) begin
        lambda[j] <= lambda_next[j];
        scaled[j] <= scaled_next[j];
      end
      if (phase == PHASE_DISCREPANCY) begin
        delta <= delta_sum;
      end
      if (phase == PHASE_UPDATE) begin
        if (lengthen) begin
          for (int j = 0; j < 8; j++) begin
            previous[j] <= lambda[j];
          end
          gamma  <= delta;
          length <= {1'b0, round} + 5'd1 - length;
        end else begin
          previous[0] <= 8'd0;
          for (int j = 1; j < 8; j++) begin
            previous[j] <= previous[j - 1];
          end
        end
      end
      if (phase == PHASE_UPDATE || phase == PHASE_OMEGA) begin
        ring[0] <= ring[15];
        for (int j = 1; j < 16; j++) begin
          ring[j] <= ring[j - 1];
        end
      end
    end
  end

  // RESULT SLOTS
  logic [3:0] degree;
  logic       locator_ok;

  always_comb begin
    degree = 4'd0;
    for (int j = 1; j < 9; j++) begin
      if (lambda[j] != 8'd0) begin
        degree = 4'(j);
      end
    end
  end

  assign locator_ok = (length <= 5'd8) && (degree == length[3:0]);

  // Slot writes are decoded against constant slot numbers because Yosys writes a variable part-select
  // on the left as a shift with a negative offset, which Verilator reads differently.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 3; s++) begin
      if (finishing && work_slot == 2'(s)) begin
        for (int j = 0; j < 9; j++) begin
          slot_lambda[72*s + 8*j +: 8] <= lambda_next[j];
        end
        for (int j = 0; j < 8; j++) begin
          slot_omega[64*s + 8*j +: 8] <= scaled_next[j];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_worked     <= 3'd0;
      slot_locator_ok <= 3'd0;
      slot_degree     <= 12'd0;
    end else if (flush) begin
      slot_worked <= 3'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (finishing && work_slot == 2'(s)) begin
          slot_worked[s]         <= 1'b1;
          slot_locator_ok[s]     <= locator_ok;
          slot_degree[4*s +: 4]  <= degree;
        end
        if (syn_take && !take_work && syn_slot == 2'(s)) begin
          slot_worked[s] <= 1'b0;
        end
      end
    end
  end

endmodule
