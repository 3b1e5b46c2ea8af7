// Port-ID table with lookups first and one pending table command.
module port_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_enable,

  // LOOKUP
  input  logic        lk_valid,
  input  logic [11:0] lk_port,
  output logic        lk_accept,
  output logic        lk_encrypt,

  // TABLE COMMAND
  input  logic        tb_cmd_valid,
  input  logic        tb_cmd_read,
  input  logic [9:0]  tb_cmd_addr,
  input  logic [7:0]  tb_cmd_wdata,
  output logic        tb_cmd_done,
  output logic [7:0]  tb_cmd_rdata
);

  // PENDING COMMAND
  // Software waits for done before the next command, so one register holds it.
  logic       command_pending;
  logic       command_read;
  logic [9:0] command_addr;
  logic [7:0] command_wdata;
  logic       command_go;

  assign command_go = command_pending && !lk_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (tb_cmd_valid) begin
      command_pending <= 1'b1;
    end else if (command_go) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_cmd_valid) begin
      command_read  <= tb_cmd_read;
      command_addr  <= tb_cmd_addr;
      command_wdata <= tb_cmd_wdata;
    end
  end

  // MEMORY
  logic [7:0] table_rdata;

  mem_port_table u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lk_valid || command_go),
    .we      (!lk_valid && !command_read),
    .addr    (lk_valid ? lk_port[11:2] : command_addr),
    .wdata   (command_wdata),
    .rdata   (table_rdata)
  );

  // READ TRACKING
  logic [1:0]      lookup_shift;
  logic [1:0]      read_shift;
  logic [1:0][1:0] lookup_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_shift <= '0;
      read_shift   <= '0;
    end else begin
      lookup_shift <= {lookup_shift[0], lk_valid};
      read_shift   <= {read_shift[0], command_go && command_read};
    end
  end

  always_ff @(posedge clk) begin
    lookup_pair <= {lookup_pair[0], lk_port[1:0]};
  end

  // RESULTS
  logic [1:0] entry;

  assign entry = table_rdata[2 * lookup_pair[1] +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_accept   <= 1'b0;
      lk_encrypt  <= 1'b0;
      tb_cmd_done <= 1'b0;
    end else begin
      lk_accept   <= lookup_shift[1] && table_enable && entry[0];
      lk_encrypt  <= lookup_shift[1] && table_enable && entry[1];
      tb_cmd_done <= read_shift[1] || (command_go && !command_read);
    end
  end

  always_ff @(posedge clk) begin
    if (read_shift[1]) begin
      tb_cmd_rdata <= table_rdata;
    end
  end

endmodule
