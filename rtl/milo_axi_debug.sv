// AXI4-Lite debug slave

module milo_axi_debug (
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,

  // write channels
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,

  // read channels
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // rename state, clk domain
  output logic [9:0]   dbg_addr,
  input  logic [31:0]  dbg_data,
  input  logic         dbg_hit,
  input  logic         core_in_reset
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic        ar_fire;
  logic        r_fire;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        read_open;
  logic        aw_held;
  logic        w_held;
  logic        aw_open;
  logic        w_open;
  logic        b_open;
  logic        sample;
  logic        unaligned;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  // Writes are answered without looking at their address or data.
  logic [47:0] unused_write;

  assign unused_write = {s_axi_awaddr, s_axi_wdata, s_axi_wstrb};

  // transfers
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire  = s_axi_rvalid && s_axi_rready;
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire  = s_axi_wvalid && s_axi_wready;
  assign b_fire  = s_axi_bvalid && s_axi_bready;

  // A read stays open from its address to its data transfer.
  assign read_open = ar_fire || sample || (s_axi_rvalid && !s_axi_rready);

  // read address
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
      sample        <= 1'b0;
      unaligned     <= 1'b0;
      dbg_addr      <= '0;
    end else begin
      s_axi_arready <= !read_open && !core_in_reset;
      sample        <= ar_fire;
      if (ar_fire) begin
        unaligned <= s_axi_araddr[1:0] != 2'b00;
        dbg_addr  <= s_axi_araddr[11:2];
      end
    end
  end

  // Sample the rename state one edge after the address. The state is on
  // clk, and this edge falls on a clk edge, so the path is timed over one
  // clk period and needs no synchronizer.
  always_comb begin
    if (unaligned || core_in_reset) begin
      read_resp = RESP_SLVERR;
      read_data = '0;
    end else if (!dbg_hit) begin
      read_resp = RESP_DECERR;
      read_data = '0;
    end else begin
      read_resp = RESP_OKAY;
      read_data = dbg_data;
    end
  end

  // read data
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn || r_fire) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else if (sample) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= read_resp;
      s_axi_rdata  <= read_data;
    end
  end

  // Hold each accepted write half until the response transfers.
  assign aw_open = (aw_held || aw_fire) && !b_fire;
  assign w_open  = (w_held || w_fire) && !b_fire;
  assign b_open  = s_axi_bvalid ? !s_axi_bready : (aw_open && w_open);

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      aw_held       <= aw_open;
      w_held        <= w_open;
      s_axi_awready <= !aw_open && !core_in_reset;
      s_axi_wready  <= !w_open && !core_in_reset;
      s_axi_bvalid  <= b_open;
      s_axi_bresp   <= b_open ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
