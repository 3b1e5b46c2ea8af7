// GEM frame delineation, header correction and Port-ID lookup on the payload word stream.
module gem_delineator (
  input  logic        clk,
  input  logic        rst_n,

  // PCBD STREAM
  input  logic        gp_valid,
  input  logic [31:0] gp_data,
  input  logic [13:0] gp_word,
  input  logic        gp_sof,
  input  logic        gp_last,
  input  logic        gp_lost,
  input  logic [3:0]  gp_gem,
  input  logic        gp_pstart,
  input  logic [1:0]  gp_pstart_lane,
  input  logic        gp_nogem,
  input  logic [29:0] gp_sfc,

  // PORT-ID LOOKUP
  output logic        lk_valid,
  output logic [11:0] lk_port,
  input  logic        lk_accept,
  input  logic        lk_encrypt,

  // PAYLOAD STREAM
  output logic        dl_valid,
  output logic [31:0] dl_data,
  output logic [1:0]  dl_lane,
  output logic [2:0]  dl_count,
  output logic        dl_start,
  output logic        dl_end,
  output logic        dl_eof,
  output logic [11:0] dl_port,
  output logic        dl_accept,
  output logic        dl_encrypt,
  output logic [13:0] dl_word,
  output logic [29:0] dl_sfc,
  output logic        dl_sof,
  output logic        dl_lost,

  // STATUS AND EVENTS
  output logic [1:0]  delin_state,
  output logic        ev_hec_corrected,
  output logic        ev_hec_uncorrectable
);

  localparam int         DECODER_LATENCY = 2;
  localparam int         LOOKUP_LATENCY  = 3;
  localparam logic [1:0] HUNT            = 2'd0;
  localparam logic [1:0] PRESYNC         = 2'd1;
  localparam logic [1:0] SYNC            = 2'd2;

  // WORD HOLD
  // A word waits here for the next one, because a header that starts in it can end in the next word.
  // The frame's last word and a word caught by a loss go on alone.
  logic        hold_full;
  logic [31:0] hold_data;
  logic [13:0] hold_word;
  logic [3:0]  hold_gem;
  logic        hold_last;
  logic        hold_pstart;
  logic [1:0]  hold_pstart_lane;
  logic        emit;
  logic [7:0]  window_gem;
  logic [3:0]  fits;

  // The first words of a frame hold no partition bytes, so no header reaches across frames.
  assign emit       = hold_full && (gp_valid || gp_lost || hold_last);
  assign window_gem = {hold_gem, gp_valid ? gp_gem : 4'd0};

  // Header fits per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fits[lane] = &window_gem[7 - lane -: 5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (gp_valid) begin
      hold_full <= 1'b1;
    end else if (emit) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gp_valid) begin
      hold_data        <= gp_data;
      hold_word        <= gp_word;
      hold_gem         <= gp_gem;
      hold_last        <= gp_last;
      hold_pstart      <= gp_pstart;
      hold_pstart_lane <= gp_pstart_lane;
    end
  end

  // WINDOW
  logic        window_valid;
  logic        window_lost;
  logic [63:0] window_data;
  logic [13:0] window_word;
  logic [3:0]  window_fits;
  logic        window_last;
  logic        window_pstart;
  logic [1:0]  window_pstart_lane;
  logic        window_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_lost  <= 1'b0;
    end else begin
      window_valid <= emit;
      window_lost  <= gp_lost || gp_nogem;
    end
  end

  // The superframe counter is valid from word 2 on, so the frame start is marked there.
  always_ff @(posedge clk) begin
    window_data        <= {hold_data, gp_data};
    window_word        <= hold_word;
    window_fits        <= fits;
    window_last        <= hold_last;
    window_pstart      <= hold_pstart;
    window_pstart_lane <= hold_pstart_lane;
    window_sof         <= hold_word == 14'd2;
  end

  // HEADER DECODERS
  logic [3:0][11:0] header_pli;
  logic [3:0][11:0] header_port;
  logic [3:0][2:0]  header_pti;
  logic [3:0]       header_clean;
  logic [3:0]       header_correctable;
  logic [3:0]       header_corrected;

  for (genvar lane = 0; lane < 4; lane++) begin : g_decoder
    gem_hec_decoder u_decoder (
      .clk           (clk),
      .header        (window_data[63 - 8 * lane -: 40]),
      .pli           (header_pli[lane]),
      .port          (header_port[lane]),
      .pti           (header_pti[lane]),
      .zero_syndrome (header_clean[lane]),
      .correctable   (header_correctable[lane]),
      .corrected     (header_corrected[lane])
    );
  end

  // DECODER ALIGNMENT
  logic [DECODER_LATENCY-1:0]       align_valid;
  logic [DECODER_LATENCY-1:0]       align_lost;
  logic [DECODER_LATENCY-1:0][31:0] align_data;
  logic [DECODER_LATENCY-1:0][13:0] align_word;
  logic [DECODER_LATENCY-1:0][3:0]  align_fits;
  logic [DECODER_LATENCY-1:0]       align_last;
  logic [DECODER_LATENCY-1:0]       align_pstart;
  logic [DECODER_LATENCY-1:0][1:0]  align_pstart_lane;
  logic [DECODER_LATENCY-1:0]       align_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= '0;
      align_lost  <= '0;
    end else begin
      align_valid <= {align_valid[DECODER_LATENCY-2:0], window_valid};
      align_lost  <= {align_lost[DECODER_LATENCY-2:0], window_lost};
    end
  end

  always_ff @(posedge clk) begin
    align_data        <= {align_data[DECODER_LATENCY-2:0], window_data[63:32]};
    align_word        <= {align_word[DECODER_LATENCY-2:0], window_word};
    align_fits        <= {align_fits[DECODER_LATENCY-2:0], window_fits};
    align_last        <= {align_last[DECODER_LATENCY-2:0], window_last};
    align_pstart      <= {align_pstart[DECODER_LATENCY-2:0], window_pstart};
    align_pstart_lane <= {align_pstart_lane[DECODER_LATENCY-2:0], window_pstart_lane};
    align_sof         <= {align_sof[DECODER_LATENCY-2:0], window_sof};
  end

  logic       slot_valid;
  logic       slot_lost;
  logic [3:0] slot_fits;
  logic       slot_last;

  assign slot_valid = align_valid[DECODER_LATENCY-1];
  assign slot_lost  = align_lost[DECODER_LATENCY-1];
  assign slot_fits  = align_fits[DECODER_LATENCY-1];
  assign slot_last  = align_last[DECODER_LATENCY-1];

  // NEXT-HEADER CANDIDATES
  logic [3:0][12:0] header_next;
  logic [3:0]       hunt_match;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      header_next[lane] = {1'b0, header_pli[lane]} + 13'(lane + 1);
      hunt_match[lane]  = header_clean[lane] && slot_fits[lane];
    end
  end

  // DELINEATION LOOP
  // The position counts bytes from lane 0 of the slot word to the next header.
  logic [1:0]  state;
  logic [12:0] position;
  logic [1:0]  entry_state;
  logic [12:0] entry_position;
  logic [1:0]  lane;
  logic        checked;
  logic        passed;
  logic        failed;
  logic        hunting;
  logic [3:0]  hunt_lanes;
  logic        found;
  logic [1:0]  found_lane;
  logic        take;

  assign entry_state    = align_pstart[DECODER_LATENCY-1] ? SYNC : state;
  assign entry_position = align_pstart[DECODER_LATENCY-1] ? {11'd0, align_pstart_lane[DECODER_LATENCY-1]} : position;
  assign lane           = entry_position[1:0];
  assign checked        = slot_valid && entry_position[12:2] == 11'd0 && slot_fits[lane] && entry_state != HUNT;
  assign passed         = checked && (entry_state == SYNC ? header_correctable[lane] : header_clean[lane]);
  assign failed         = checked && !passed;
  assign hunting        = slot_valid && (entry_state == HUNT || failed);

  // A failed header resumes the hunt at the byte after its first byte.
  assign hunt_lanes = entry_state == HUNT ? hunt_match : hunt_match & (4'b1110 << lane);
  assign found      = hunting && hunt_lanes != 4'd0;

  always_comb begin
    found_lane = 2'd0;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (hunt_lanes[candidate]) begin
        found_lane = 2'(candidate);
      end
    end
  end

  logic [11:0] taken_pli;
  logic [11:0] taken_port;
  logic [2:0]  taken_pti;

  assign taken_pli  = header_pli[lane];
  assign taken_port = header_port[lane];
  assign taken_pti  = header_pti[lane];
  assign take       = passed && taken_pli != 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= HUNT;
      position <= '0;
    end else begin
      if (slot_lost) begin
        state <= HUNT;
      end else if (passed) begin
        state <= SYNC;
      end else if (found) begin
        state <= PRESYNC;
      end else if (failed) begin
        state <= HUNT;
      end else if (slot_valid) begin
        state <= entry_state;
      end

      if (passed) begin
        position <= header_next[lane];
      end else if (found) begin
        position <= header_next[found_lane];
      end else if (slot_valid) begin
        position <= entry_position - 13'd4;
      end
    end
  end

  assign delin_state = state;

  // FRAGMENT TRACKING
  logic       fragment_open;
  logic       payload_started;
  logic [2:0] payload_wait;
  logic       payload_here;
  logic       payload_ends;
  logic [1:0] payload_lane;
  logic [2:0] payload_limit;
  logic       overrun;
  logic       slot_loss;

  assign payload_here  = slot_valid && fragment_open && (payload_started || !payload_wait[2]);
  assign payload_ends  = fragment_open && position <= 13'd4;
  assign payload_lane  = payload_started ? 2'd0 : payload_wait[1:0];
  assign payload_limit = payload_ends ? position[2:0] : 3'd4;
  assign overrun       = slot_valid && slot_last && fragment_open && !payload_ends;
  assign slot_loss     = slot_lost || overrun || (failed && entry_state == SYNC);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_open   <= 1'b0;
      payload_started <= 1'b0;
      payload_wait    <= '0;
    end else if (slot_lost) begin
      fragment_open <= 1'b0;
    end else if (take) begin
      fragment_open   <= 1'b1;
      payload_started <= 1'b0;
      payload_wait    <= {1'b0, lane} + 3'd1;
    end else if (slot_valid) begin
      if (payload_ends || slot_last) begin
        fragment_open <= 1'b0;
      end else if (payload_here) begin
        payload_started <= 1'b1;
      end else begin
        payload_wait <= '0;
      end
    end
  end

  // LOOKUP WAIT
  // Records wait until the table answers, so the accept bit is known at the fragment's first word.
  localparam int RECORD_STAGES = LOOKUP_LATENCY + 1;

  logic [RECORD_STAGES-1:0]       record_payload;
  logic [RECORD_STAGES-1:0]       record_header;
  logic [RECORD_STAGES-1:0]       record_lost;
  logic [RECORD_STAGES-1:0]       record_sof;
  logic [RECORD_STAGES-1:0][31:0] record_data;
  logic [RECORD_STAGES-1:0][13:0] record_word;
  logic [RECORD_STAGES-1:0][1:0]  record_lane;
  logic [RECORD_STAGES-1:0][2:0]  record_count;
  logic [RECORD_STAGES-1:0]       record_start;
  logic [RECORD_STAGES-1:0]       record_end;
  logic [RECORD_STAGES-1:0][11:0] record_port;
  logic [RECORD_STAGES-1:0]       record_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_payload <= '0;
      record_header  <= '0;
      record_lost    <= '0;
      record_sof     <= '0;
    end else begin
      record_payload <= {record_payload[RECORD_STAGES-2:0], payload_here};
      record_header  <= {record_header[RECORD_STAGES-2:0], take};
      record_lost    <= {record_lost[RECORD_STAGES-2:0], slot_loss};
      record_sof     <= {record_sof[RECORD_STAGES-2:0], slot_valid && align_sof[DECODER_LATENCY-1]};
    end
  end

  always_ff @(posedge clk) begin
    record_data  <= {record_data[RECORD_STAGES-2:0], align_data[DECODER_LATENCY-1]};
    record_word  <= {record_word[RECORD_STAGES-2:0], align_word[DECODER_LATENCY-1]};
    record_lane  <= {record_lane[RECORD_STAGES-2:0], payload_lane};
    record_count <= {record_count[RECORD_STAGES-2:0], payload_limit - {1'b0, payload_lane}};
    record_start <= {record_start[RECORD_STAGES-2:0], !payload_started};
    record_end   <= {record_end[RECORD_STAGES-2:0], payload_ends};
    record_port  <= {record_port[RECORD_STAGES-2:0], taken_port};
    record_eof   <= {record_eof[RECORD_STAGES-2:0], taken_pti[0]};
  end

  assign lk_valid = record_header[0];
  assign lk_port  = record_port[0];

  // OUTPUT
  // A word that holds a new header carries only the previous fragment's payload, so it takes the old accept bit.
  logic        fragment_accept;
  logic        fragment_encrypt;
  logic [11:0] fragment_port;
  logic        fragment_eof;
  logic        lost_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_accept <= 1'b0;
    end else if (record_header[RECORD_STAGES-1]) begin
      fragment_accept <= lk_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (record_header[RECORD_STAGES-1]) begin
      fragment_encrypt <= lk_encrypt && lk_accept;
      fragment_port    <= record_port[RECORD_STAGES-1];
      fragment_eof     <= record_eof[RECORD_STAGES-1];
    end
  end

  // A loss leaves one cycle after its word, so it never shares a cycle with payload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid             <= 1'b0;
      dl_accept            <= 1'b0;
      dl_sof               <= 1'b0;
      dl_lost              <= 1'b0;
      lost_pending         <= 1'b0;
      ev_hec_corrected     <= 1'b0;
      ev_hec_uncorrectable <= 1'b0;
    end else begin
      dl_valid             <= record_payload[RECORD_STAGES-1];
      dl_accept            <= fragment_accept;
      dl_sof               <= record_sof[RECORD_STAGES-1];
      lost_pending         <= record_lost[RECORD_STAGES-1];
      dl_lost              <= lost_pending;
      ev_hec_corrected     <= passed && header_corrected[lane];
      ev_hec_uncorrectable <= failed && entry_state == SYNC;
    end
  end

  always_ff @(posedge clk) begin
    dl_data    <= record_data[RECORD_STAGES-1];
    dl_word    <= record_word[RECORD_STAGES-1];
    dl_lane    <= record_lane[RECORD_STAGES-1];
    dl_count   <= record_count[RECORD_STAGES-1];
    dl_start   <= record_start[RECORD_STAGES-1];
    dl_end     <= record_end[RECORD_STAGES-1];
    dl_port    <= fragment_port;
    dl_encrypt <= fragment_encrypt;
    dl_eof     <= fragment_eof;
    if (record_sof[RECORD_STAGES-1]) begin
      dl_sfc <= gp_sfc;
    end
  end

endmodule
