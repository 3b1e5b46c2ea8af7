// AXI4-Lite slave that hands one register access at a time to the register file.
module cfg_axi_lite (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // REGISTER ACCESS
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);


  typedef enum logic [1:0] {
    IDLE,
    WAIT_WRITE,
    WAIT_READ,
    RESPOND
  } state_t;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        start_write;
  logic        start_read;
  logic        response_done;
  logic        resp_slverr;            // SLVERR on both response channels, OKAY otherwise

  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take  = cfg_wvalid & cfg_wready;
  assign ar_take = cfg_arvalid & cfg_arready;

  // Only one access is open at a time, so one flop serves both response codes.
  assign cfg_bresp = {resp_slverr, 1'b0};
  assign cfg_rresp = {resp_slverr, 1'b0};

  // Writes go first when both a write and a read are held.
  assign start_write   = (state == IDLE) & aw_held & w_held;
  assign start_read    = (state == IDLE) & ar_held & ~(aw_held & w_held);
  assign response_done = (cfg_bvalid & cfg_bready) | (cfg_rvalid & cfg_rready);

  // CHANNEL CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (cfg_bvalid & cfg_bready) begin
        aw_held <= 1'b0;
      end

      if (w_take) begin
        w_held <= 1'b1;
      end else if (cfg_bvalid & cfg_bready) begin
        w_held <= 1'b0;
      end

      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (cfg_rvalid & cfg_rready) begin
        ar_held <= 1'b0;
      end

      cfg_awready <= ~aw_held & ~aw_take;
      cfg_wready  <= ~w_held & ~w_take;
      cfg_arready <= ~ar_held & ~ar_take;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= cfg_awaddr;
    end

    if (w_take) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end

    if (ar_take) begin
      ar_addr <= cfg_araddr;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_valid  <= 1'b0;
      req_write  <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      resp_slverr <= 1'b0;
      cfg_rdata  <= 32'd0;
    end else begin
      req_valid <= start_write | start_read;

      if (resp_valid) begin
        resp_slverr <= resp_error;
        cfg_rdata <= req_write ? 32'd0 : resp_rdata;
      end

      case (state)
        IDLE: begin
          if (start_write) begin
            state     <= WAIT_WRITE;
            req_write <= 1'b1;
          end else if (start_read) begin
            state     <= WAIT_READ;
            req_write <= 1'b0;
          end
        end

        WAIT_WRITE: begin
          if (resp_valid) begin
            state      <= RESPOND;
            cfg_bvalid <= 1'b1;
          end
        end

        WAIT_READ: begin
          if (resp_valid) begin
            state      <= RESPOND;
            cfg_rvalid <= 1'b1;
          end
        end

        default: begin
          if (response_done) begin
            state      <= IDLE;
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  always_ff @(posedge clk) begin
    if (start_write | start_read) begin
      req_addr  <= start_write ? aw_addr : ar_addr;
      req_wdata <= w_data;
      req_wstrb <= start_write ? w_strb : 4'h0;
    end
  end

endmodule
