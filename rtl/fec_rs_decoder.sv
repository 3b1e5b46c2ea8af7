// RS(255,239) decoder of the GTC downstream frame with parity removal, at one fixed latency.
module fec_rs_decoder #(
  parameter int RS_KES_MULTS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ds_valid,
  input  logic [31:0] ds_data,
  input  logic [13:0] ds_word,
  input  logic        ds_sof,
  input  logic        ds_last,
  input  logic        ds_lost,
  output logic        fc_valid,
  output logic [31:0] fc_data,
  output logic [13:0] fc_word,
  output logic        fc_sof,
  output logic        fc_last,
  output logic        fc_lost,
  output logic        fec_ind,
  output logic        ev_corr_valid,
  output logic [3:0]  ev_corr_count,
  output logic        ev_uncorr
);

  // A set of syndromes waits at most 30 cycles and takes at most 60 cycles to solve (8 multipliers),
  // so every locator is ready 153 cycles after its codeword's first word arrived.
  localparam int SOLVE_DELAY = 153;
  // The root count of a codeword ends 67 cycles after the count started.
  localparam int READ_DELAY  = SOLVE_DELAY + 68;
  // Read, three Forney stages, correction and packing.
  localparam int FEC_LATENCY = READ_DELAY + 6;

  // INPUT
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      flush    <= 1'b0;
    end else begin
      in_valid <= ds_valid;
      in_sof   <= ds_valid && ds_sof;
      flush    <= ds_lost;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ds_data;
  end

  // DELAY MEMORY
  logic [7:0]  write_pointer;
  logic        read_enable;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  mem_fec_delay u_delay (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (in_valid),
    .wr_addr (write_pointer),
    .wr_data (in_data),
    .rd_en   (read_enable),
    .rd_addr (write_pointer - 8'(READ_DELAY)),
    .rd_data (read_data)
  );

  // FRAME STARTS OF THE TWO PASSES
  // Both passes decode their word position a cycle ahead, so each start is given one cycle early.
  logic       count_armed;
  logic [7:0] count_timer;
  logic       count_start;
  logic       read_armed;
  logic [7:0] read_timer;
  logic       read_start;

  assign count_start = count_armed && (count_timer == 8'd0);
  assign read_start  = read_armed && (read_timer == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_armed <= 1'b0;
      count_timer <= 8'd0;
      read_armed  <= 1'b0;
      read_timer  <= 8'd0;
    end else if (flush) begin
      count_armed <= 1'b0;
      read_armed  <= 1'b0;
    end else if (in_sof) begin
      count_armed <= 1'b1;
      count_timer <= 8'(SOLVE_DELAY - 3);
      read_armed  <= 1'b1;
      read_timer  <= 8'(READ_DELAY - 3);
    end else begin
      count_armed <= count_armed && !count_start;
      count_timer <= count_timer - 8'd1;
      read_armed  <= read_armed && !read_start;
      read_timer  <= read_timer - 8'd1;
    end
  end

  // SYNDROMES
  logic         syn_take;
  logic         syn_ready;
  logic [127:0] syn_data;
  logic         syn_first;
  logic         syn_shift;
  logic         syn_short;
  logic [1:0]   syn_slot;

  fec_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .syn_take  (syn_take),
    .syn_ready (syn_ready),
    .syn_data  (syn_data),
    .syn_first (syn_first),
    .syn_shift (syn_shift),
    .syn_short (syn_short),
    .syn_slot  (syn_slot)
  );

  // KEY EQUATION
  logic         fec_pending;
  logic         fec_on;
  logic [215:0] slot_lambda;
  logic [191:0] slot_omega;
  logic [2:0]   slot_worked;
  logic [2:0]   slot_locator_ok;
  logic [11:0]  slot_degree;
  logic [2:0]   slot_roots_ok;

  fec_kes #(
    .RS_KES_MULTS (RS_KES_MULTS)
  ) u_kes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .syn_first       (syn_first),
    .syn_shift       (syn_shift),
    .syn_short       (syn_short),
    .syn_slot        (syn_slot),
    .fec_pending     (fec_pending),
    .fec_on          (fec_on),
    .syn_take        (syn_take),
    .slot_lambda     (slot_lambda),
    .slot_omega      (slot_omega),
    .slot_worked     (slot_worked),
    .slot_locator_ok (slot_locator_ok),
    .slot_degree     (slot_degree)
  );

  // ROOT COUNT PASS
  logic       count_valid;
  logic [1:0] count_slot;
  logic       count_ok;

  fec_chien_forney #(
    .CORRECT (1'b0)
  ) u_count (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .frame_start         (count_start),
    .slot_lambda         (slot_lambda),
    .slot_omega          (192'd0),
    .slot_worked         (slot_worked),
    .slot_locator_ok     (slot_locator_ok),
    .slot_degree         (slot_degree),
    .slot_roots_ok       (3'b111),
    .fec_on              (1'b1),
    .count_valid         (count_valid),
    .count_slot          (count_slot),
    .count_ok            (count_ok),
    .read_enable         (),
    .err_valid           (),
    .err_pattern         (),
    .err_first_lanes     (),
    .err_parity          (),
    .err_sof             (),
    .err_end             (),
    .err_end_worked      (),
    .err_end_correctable (),
    .err_end_degree      ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_roots_ok <= 3'd0;
    end else if (count_valid) begin
      slot_roots_ok[count_slot] <= count_ok;
    end
  end

  // CORRECTING PASS
  logic        err_valid;
  logic [31:0] err_pattern;
  logic [3:0]  err_first_lanes;
  logic [3:0]  err_parity;
  logic        err_sof;
  logic        err_end;
  logic        err_end_worked;
  logic        err_end_correctable;
  logic [3:0]  err_end_degree;

  fec_chien_forney #(
    .CORRECT (1'b1)
  ) u_correct (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .frame_start         (read_start),
    .slot_lambda         (slot_lambda),
    .slot_omega          (slot_omega),
    .slot_worked         (slot_worked),
    .slot_locator_ok     (slot_locator_ok),
    .slot_degree         (slot_degree),
    .slot_roots_ok       (slot_roots_ok),
    .fec_on              (fec_on),
    .count_valid         (),
    .count_slot          (),
    .count_ok            (),
    .read_enable         (read_enable),
    .err_valid           (err_valid),
    .err_pattern         (err_pattern),
    .err_first_lanes     (err_first_lanes),
    .err_parity          (err_parity),
    .err_sof             (err_sof),
    .err_end             (err_end),
    .err_end_worked      (err_end_worked),
    .err_end_correctable (err_end_correctable),
    .err_end_degree      (err_end_degree)
  );

  // CORRECTION
  // Codeword 0 is corrected only once the frame's indication is known, which needs the error value
  // of word 1, so every word waits here for the Forney result of the word behind it.
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [31:0] hold_pattern;
  logic [3:0]  hold_first_lanes;
  logic [3:0]  hold_parity;
  logic        hold_sof;
  logic        hold_end;
  logic        hold_end_worked;
  logic        hold_end_correctable;
  logic [3:0]  hold_end_degree;
  logic        decision;
  logic        frame_fec;
  logic [31:0] fix_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= err_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    hold_data            <= read_data;
    hold_pattern         <= err_pattern;
    hold_first_lanes     <= err_first_lanes;
    hold_parity          <= err_parity;
    hold_sof             <= err_sof;
    hold_end             <= err_end;
    hold_end_worked      <= err_end_worked;
    hold_end_correctable <= err_end_correctable;
    hold_end_degree      <= err_end_degree;
  end

  assign decision  = read_data[31] ^ err_pattern[31];
  assign frame_fec = hold_sof ? decision : fec_on;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fix_mask[31-8*lane -: 8] = {8{frame_fec || !hold_first_lanes[lane]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_pending <= 1'b0;
      fec_on      <= 1'b0;
    end else begin
      if (hold_valid && hold_sof) begin
        fec_on <= decision;
      end
      if (flush || (hold_valid && hold_sof)) begin
        fec_pending <= 1'b0;
      end else if (in_sof) begin
        fec_pending <= 1'b1;
      end
    end
  end

  assign fec_ind = fec_on;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corr_valid <= 1'b0;
      ev_corr_count <= 4'd0;
      ev_uncorr     <= 1'b0;
    end else begin
      ev_corr_valid <= hold_valid && hold_end && frame_fec && hold_end_worked && hold_end_correctable && (hold_end_degree != 4'd0);
      ev_corr_count <= hold_end_degree;
      ev_uncorr     <= hold_valid && hold_end && frame_fec && hold_end_worked && !hold_end_correctable;
    end
  end

  // PACKING
  logic        pack_valid;
  logic [31:0] pack_data;
  logic [3:0]  pack_keep;
  logic        pack_sof;
  logic        pack_fec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= hold_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    pack_data <= hold_data ^ (hold_pattern & fix_mask);
    pack_keep <= frame_fec ? ~hold_parity : 4'hf;
    pack_sof  <= hold_sof;
    pack_fec  <= frame_fec;
  end

  fec_compact u_compact (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .in_valid (pack_valid),
    .in_data  (pack_data),
    .in_keep  (pack_keep),
    .in_sof   (pack_sof),
    .in_fec   (pack_fec),
    .fc_valid (fc_valid),
    .fc_data  (fc_data),
    .fc_word  (fc_word),
    .fc_sof   (fc_sof),
    .fc_last  (fc_last),
    .fc_lost  (fc_lost)
  );

endmodule
