// AES-128 counter-mode keystream for the payload of encrypted GEM fragments, with two key slots.
module aes_keystream #(
  parameter int AES_UNITS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DELINEATOR STREAM
  input  logic         dl_valid,
  input  logic [31:0]  dl_data,
  input  logic [1:0]   dl_lane,
  input  logic [2:0]   dl_count,
  input  logic         dl_start,
  input  logic         dl_end,
  input  logic         dl_eof,
  input  logic [11:0]  dl_port,
  input  logic         dl_accept,
  input  logic         dl_encrypt,
  input  logic [13:0]  dl_word,
  input  logic [29:0]  dl_sfc,
  input  logic         dl_sof,
  input  logic         dl_lost,

  // DECRYPTED STREAM
  output logic         ks_valid,
  output logic [31:0]  ks_data,
  output logic [1:0]   ks_lane,
  output logic [2:0]   ks_count,
  output logic         ks_start,
  output logic         ks_end,
  output logic         ks_eof,
  output logic [11:0]  ks_port,
  output logic         ks_accept,
  output logic         ks_error,
  output logic         ks_sof,
  output logic         ks_lost,

  // KEYS
  input  logic [127:0] key0,
  input  logic [127:0] key1,
  input  logic [1:0]   key_valid,

  // KEY SWITCH
  input  logic         ks_arm,
  input  logic [29:0]  ks_arm_sfc,
  output logic         active_slot,
  output logic         switch_armed,
  output logic [29:0]  armed_sfc,
  output logic         ev_key_switched,
  output logic         ev_key_drop
);

  // A block asked for by the word in cycle t is ready in cycle t + 11, as that word leaves the
  // data line. The next request to the same unit comes at least ten words after the last word that
  // reads the block, so round-robin dispatch over seven or more units needs no queue.
  localparam int KS_LATENCY = 12;      // dl_ to ks_ cycles
  localparam int LINE_STAGES = KS_LATENCY - 1;
  localparam int UNIT_BITS = $clog2(AES_UNITS);

  // Byte maps between the AES basis and the field basis of the round units (byte i selects
  // the input bits of output bit i).
  localparam logic [63:0] TO_FIELD = 64'ha0d20ca266d89875;
  localparam logic [63:0] FROM_FIELD = 64'hea066a3cd4f490a5;

  function automatic logic [127:0] to_field(input logic [127:0] value);
    for (int index = 0; index < 128; index++) begin
      to_field[index] = ^(value[index / 8 * 8 +: 8] & TO_FIELD[8 * (index % 8) +: 8]);
    end
  endfunction

  function automatic logic [31:0] from_field(input logic [31:0] value);
    for (int index = 0; index < 32; index++) begin
      from_field[index] = ^(value[index / 8 * 8 +: 8] & FROM_FIELD[8 * (index % 8) +: 8]);
    end
  endfunction

  // KEY SWITCH
  logic switch_now;
  logic slot_now;                      // key slot of the frame on dl_

  assign switch_now = dl_sof && switch_armed && (dl_sfc == armed_sfc);
  assign slot_now = active_slot ^ switch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_slot <= 1'b0;
      switch_armed <= 1'b0;
      armed_sfc <= 30'd0;
      ev_key_switched <= 1'b0;
    end else begin
      active_slot <= slot_now;
      switch_armed <= ks_arm || (switch_armed && !switch_now);
      if (ks_arm) begin
        armed_sfc <= ks_arm_sfc;
      end
      ev_key_switched <= switch_now;
    end
  end

  // BLOCK REQUESTS
  // Block j of a fragment starts at byte 16j, which is lane s of fragment word 4j when the
  // first payload byte is in lane s. A word needs its block when it holds a byte in lane s or above.
  logic                 key_ok;
  logic                 cipher_now;
  logic                 error_now;
  logic [1:0]           lane_now;
  logic [1:0]           phase_now;
  logic [15:0]          counter_now;
  logic                 block_needed;
  logic                 block_request;
  logic                 fragment_cipher;
  logic [1:0]           fragment_lane;
  logic [1:0]           fragment_phase;
  logic [15:0]          fragment_counter;  // intra-frame counter of the next block
  logic [UNIT_BITS-1:0] dispatch_unit;
  logic [127:0]         request_state;
  logic [127:0]         request_key;
  logic [31:0]          request_word;  // first round's SubWord of request_key
  logic [127:0]         slot_key;
  logic [127:0]         field_key;
  logic [45:0]          crypto_counter;

  // A frame's first payload word comes words after its dl_sof, so the registered slot already holds the
  // frame's slot whenever a fragment starts; this keeps the superframe compare out of the 256-bit key select.
  assign key_ok = active_slot ? key_valid[1] : key_valid[0];
  assign cipher_now = dl_start ? dl_encrypt && key_ok : fragment_cipher;
  assign error_now = dl_valid && dl_start && dl_encrypt && !key_ok;
  assign lane_now = dl_start ? dl_lane : fragment_lane;
  assign phase_now = dl_start ? 2'd0 : fragment_phase;
  assign counter_now = dl_start ? {2'b00, dl_word} : fragment_counter;
  assign block_needed = {1'b0, dl_lane} + dl_count > {1'b0, lane_now};
  assign block_request = dl_valid && cipher_now && block_needed && (phase_now == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_cipher <= 1'b0;
      fragment_lane <= 2'd0;
      fragment_phase <= 2'd0;
      dispatch_unit <= '0;
    end else begin
      if (dl_valid) begin
        fragment_cipher <= cipher_now;
        fragment_lane <= lane_now;
        fragment_phase <= phase_now + 2'd1;
      end
      if (block_request) begin
        dispatch_unit <= dispatch_unit == UNIT_BITS'(AES_UNITS - 1) ? '0 : dispatch_unit + 1'b1;
      end
    end
  end

  // Each unit gets sixteen copies of its load strobe, kept apart in synthesis, so that every copy sits next to
  // the 16 selects it drives instead of one flop feeding a buffer chain across the units.
  logic [16*AES_UNITS-1:0] load_copy;

  for (genvar copy = 0; copy < 16 * AES_UNITS; copy++) begin : g_load_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_copy[copy] <= 1'b0;
      end else begin
        load_copy[copy] <= block_request && dispatch_unit == UNIT_BITS'(copy / 16);
      end
    end
  end

  // The low 16 bits never carry, since word index plus block index stays below 65,536.
  assign crypto_counter = {dl_sfc, counter_now};
  assign slot_key = active_slot ? key1 : key0;
  assign field_key = to_field(slot_key);

  // REQUEST REGISTERS
  // The gate is the only load strobe of the request registers, so the key registers keep no enable select on
  // their long way to the units. A unit reads them in the cycle after its request.
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (block_request),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    fragment_counter <= counter_now + 16'd1;
    request_state <= to_field({crypto_counter, crypto_counter, crypto_counter[45:10]} ^ slot_key);
    request_key <= field_key;
    request_word <= aes_field_pkg::substitute_word(field_key[31:0]);
  end

  // ROUND UNITS
  logic [AES_UNITS-1:0]            unit_ready;
  logic [128*AES_UNITS-1:0]        unit_block;

  for (genvar unit = 0; unit < AES_UNITS; unit++) begin : g_unit
    aes_round_unit u_round (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (load_copy[16 * unit +: 16]),
      .load_state (request_state),
      .load_key   (request_key),
      .load_word  (request_word),
      .ready      (unit_ready[unit]),
      .block      (unit_block[128 * unit +: 128])
    );
  end

  // DATA LINE
  // The line is a ring of LINE_STAGES entries written in turn, each behind its own clock gate, so an entry
  // clocks once in LINE_STAGES cycles. The tap reads the entry written LINE_STAGES cycles before, just ahead
  // of its next write, and the stage ahead of the tap reads the entry written next.
  logic [LINE_STAGES-1:0]       line_slot;     // one-hot, entry written in this cycle
  logic [LINE_STAGES-1:0]       ahead_slot;
  wire  [LINE_STAGES-1:0][8:0]  line_control;
  wire  [LINE_STAGES-1:0][48:0] line_payload;
  wire  [LINE_STAGES-1:0][4:0]  line_format;   // lane and count
  logic [8:0]                   tap_control;
  logic [48:0]                  tap_payload;
  logic [8:0]                   ahead_control;
  logic [4:0]                   ahead_format;
  logic                         tap_valid;
  logic                         tap_start;
  logic                         tap_end;
  logic                         tap_eof;
  logic                         tap_sof;
  logic                         tap_lost;
  logic                         tap_cipher;
  logic                         tap_error;
  logic                         tap_accept;
  logic [31:0]                  tap_data;
  logic [1:0]                   tap_lane;
  logic [2:0]                   tap_count;
  logic [11:0]                  tap_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= LINE_STAGES'(1);
    end else begin
      line_slot <= {line_slot[LINE_STAGES-2:0], line_slot[LINE_STAGES-1]};
    end
  end

  assign ahead_slot = {line_slot[LINE_STAGES-2:0], line_slot[LINE_STAGES-1]};

  // Only entry 0 is written while the core is in reset, so every entry's control bits take the reset.
  for (genvar entry = 0; entry < LINE_STAGES; entry++) begin : g_line
    logic        entry_clock;
    logic [8:0]  control;
    logic [48:0] payload;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_slot[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= {dl_valid, dl_start, dl_end, dl_eof, dl_sof, dl_lost, cipher_now, error_now, dl_accept};
      end
    end

    always_ff @(posedge entry_clock) begin
      payload <= {dl_data, dl_lane, dl_count, dl_port};
    end

    assign line_control[entry] = control;
    assign line_payload[entry] = payload;
    assign line_format[entry] = payload[16:12];
  end

  // TAP READ
  always_comb begin
    tap_control = '0;
    tap_payload = '0;
    ahead_control = '0;
    ahead_format = '0;
    for (int entry = 0; entry < LINE_STAGES; entry++) begin
      if (line_slot[entry]) begin
        tap_control = tap_control | line_control[entry];
        tap_payload = tap_payload | line_payload[entry];
      end
      if (ahead_slot[entry]) begin
        ahead_control = ahead_control | line_control[entry];
        ahead_format = ahead_format | line_format[entry];
      end
    end
  end

  assign {tap_valid, tap_start, tap_end, tap_eof, tap_sof, tap_lost, tap_cipher, tap_error, tap_accept} = tap_control;
  assign {tap_data, tap_lane, tap_count, tap_port} = tap_payload;

  // KEYSTREAM SELECT
  // The request decisions are repeated on the data line one stage ahead of the tap, so the
  // data side steps through the units in the same order and the tap word's selects are flops.
  // A word takes lanes s and above from its block and the lanes below s from the previous
  // aligned word.
  logic                 ahead_valid;
  logic                 ahead_start;
  logic                 ahead_cipher;
  logic [1:0]           ahead_lane;
  logic [2:0]           ahead_count;
  logic [1:0]           ahead_lane_now;
  logic [1:0]           ahead_phase_now;
  logic                 ahead_block;
  logic [UNIT_BITS-1:0] next_unit;
  logic [1:0]           read_lane;     // lane s of the tap word's fragment
  logic [1:0]           read_phase;    // tap word's index in its fragment, mod 4
  logic [UNIT_BITS-1:0] read_unit;     // unit of the tap word's block
  logic                 tap_needed;
  logic [31:0]          selected_word;
  logic [31:0]          aligned_word;
  logic [31:0]          previous_word;
  logic [63:0]          window;
  logic [31:0]          keystream_word;
  logic [3:0]           lane_mask;     // payload lanes, lane 0 in bit 3
  logic [31:0]          byte_mask;

  // valid, start, cipher, lane and count of the stage before the tap
  assign {ahead_valid, ahead_start, ahead_cipher} = {ahead_control[8:7], ahead_control[2]};
  assign {ahead_lane, ahead_count} = ahead_format;
  assign ahead_lane_now = ahead_start ? ahead_lane : read_lane;
  assign ahead_phase_now = ahead_start ? 2'd0 : read_phase + 2'd1;
  assign ahead_block = ahead_valid && ahead_cipher && ({1'b0, ahead_lane} + ahead_count > {1'b0, ahead_lane_now}) && (ahead_phase_now == 2'd0);
  assign next_unit = read_unit == UNIT_BITS'(AES_UNITS - 1) ? '0 : read_unit + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lane <= 2'd0;
      read_phase <= 2'd0;
      read_unit <= UNIT_BITS'(AES_UNITS - 1);
    end else begin
      if (ahead_valid) begin
        read_lane <= ahead_lane_now;
        read_phase <= ahead_phase_now;
      end
      if (ahead_block) begin
        read_unit <= next_unit;
      end
    end
  end

  // Each unit picks its own word with a kept copy of read_phase, so that the select does not fan out from one
  // flop across all seven units.
  logic [2*AES_UNITS-1:0]  phase_copy;
  logic [32*AES_UNITS-1:0] unit_word;

  for (genvar unit = 0; unit < AES_UNITS; unit++) begin : g_word
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_copy[2 * unit +: 2] <= 2'd0;
      end else if (ahead_valid) begin
        phase_copy[2 * unit +: 2] <= ahead_phase_now;
      end
    end

    always_comb begin
      case (phase_copy[2 * unit +: 2])
        2'd0: unit_word[32 * unit +: 32] = unit_block[128 * unit + 96 +: 32];
        2'd1: unit_word[32 * unit +: 32] = unit_block[128 * unit + 64 +: 32];
        2'd2: unit_word[32 * unit +: 32] = unit_block[128 * unit + 32 +: 32];
        default: unit_word[32 * unit +: 32] = unit_block[128 * unit +: 32];
      endcase
    end
  end

  assign selected_word = unit_word[32 * read_unit +: 32];
  assign aligned_word = from_field(selected_word);

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      previous_word <= aligned_word;
    end
  end

  assign window = {previous_word, aligned_word};
  assign keystream_word = window[8 * read_lane +: 32];

  assign lane_mask = (4'b1111 >> tap_lane) & ~(4'b1111 >> ({1'b0, tap_lane} + tap_count));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign byte_mask[31 - 8 * lane -: 8] = {8{tap_cipher && lane_mask[3 - lane]}};
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_valid <= 1'b0;
      ks_start <= 1'b0;
      ks_end <= 1'b0;
      ks_eof <= 1'b0;
      ks_sof <= 1'b0;
      ks_lost <= 1'b0;
      ks_error <= 1'b0;
      ks_accept <= 1'b0;
    end else begin
      ks_valid <= tap_valid;
      ks_start <= tap_start;
      ks_end <= tap_end;
      ks_eof <= tap_eof;
      ks_sof <= tap_sof;
      ks_lost <= tap_lost;
      ks_error <= tap_error;
      ks_accept <= tap_accept;
    end
  end

  assign ev_key_drop = ks_error;

  always_ff @(posedge clk) begin
    ks_data <= tap_data ^ (keystream_word & byte_mask);
    ks_lane <= tap_lane;
    ks_count <= tap_count;
    ks_port <= tap_port;
  end

  // KEYSTREAM CHECK
  // Every block a payload byte reads must be finished and not yet replaced.
  assign tap_needed = {1'b0, tap_lane} + tap_count > {1'b0, read_lane};

  assert property (@(posedge clk) disable iff (!rst_n) !(tap_valid && tap_cipher && tap_needed && !unit_ready[read_unit]));

  // A rejected fragment is never marked encrypted, so it requests no keystream and raises no ks_error
  assert property (@(posedge clk) disable iff (!rst_n) !(dl_valid && dl_start && dl_encrypt && !dl_accept));

  // The key select above relies on this
  assert property (@(posedge clk) disable iff (!rst_n) !(dl_sof && dl_valid));

endmodule
