// AXI4-Lite slave on aclk. It holds one write and one read, passes each to the
// register file as a toggle request with held address and data, and answers
// when the acknowledge toggle comes back. While the clk-side reset is seen the
// request toggles are forced to zero, no new transfer is taken, and whatever
// was accepted is answered with SLVERR. A write with only one half accepted
// keeps it, takes the other half after that reset, and is refused then.
module mpie_axi (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        mask_n,
  input  logic        clk_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        wr_req_tgl,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_ack_tgl,
  output logic        rd_req_tgl,
  output logic [11:0] rd_addr,
  input  logic        rd_ack_tgl,
  input  logic [31:0] rd_data
);

  // The port readies carry the asynchronous AXI reset mask, so a take can
  // change at any point of a cycle. We sample each take in one flop and keep
  // the state as it stood before the last edge, and form the state after it
  // from flops alone. A reset falling inside an edge's setup window then gives
  // one decision per channel, and a transfer is taken whole or not at all.

  // state before the last aclk edge
  logic        pre_aw_held;
  logic        pre_w_held;
  logic        pre_refuse;
  logic        pre_wr_wait;
  logic        pre_wr_req;
  logic        pre_bvalid;
  logic        pre_bslverr;
  logic [11:0] pre_awaddr;
  logic [31:0] pre_wdata;
  logic [3:0]  pre_wstrb;
  logic        pre_rd_wait;
  logic        pre_rd_req;
  logic        pre_rvalid;
  logic        pre_rslverr;
  logic [31:0] pre_rdata;
  logic [11:0] pre_araddr;

  // what the last aclk edge saw
  logic        aw_take_q;
  logic        w_take_q;
  logic        ar_take_q;
  logic        clk_rst_n_q;
  logic        bready_q;
  logic        rready_q;
  logic        wr_ack_q;
  logic        rd_ack_q;
  logic [11:0] awaddr_in_q;
  logic [31:0] wdata_in_q;
  logic [3:0]  wstrb_in_q;
  logic [11:0] araddr_in_q;
  logic [31:0] rdata_in_q;

  // state after the last aclk edge
  logic        awready;
  logic        wready;
  logic        aw_held;
  logic        w_held;
  logic        refuse;
  logic        wr_wait;
  logic        wr_req;
  logic        bvalid;
  logic        bslverr;
  logic [11:0] awaddr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        arready;
  logic        rd_wait;
  logic        rd_req;
  logic        rvalid;
  logic        rslverr;
  logic [31:0] rdata;
  logic [11:0] araddr;

  logic        aw_have;
  logic        w_have;
  logic        wr_issue;
  logic        wr_done;
  logic        b_answer;
  logic        rd_done;
  logic        r_answer;

  // write channel: the last edge's decisions applied to the state before it
  assign aw_have = pre_aw_held | aw_take_q;
  assign w_have = pre_w_held | w_take_q;

  // A write is refused when it was accepted in part or in full while the clk
  // side was in reset, or when it is pending as that reset is seen.
  assign wr_issue = clk_rst_n_q & aw_have & w_have & ~pre_refuse;
  assign wr_done = pre_wr_wait & (wr_ack_q == pre_wr_req);
  assign b_answer = (aw_have & w_have & ~wr_issue) | (pre_wr_wait & ~clk_rst_n_q) | wr_done;
  assign aw_held = aw_have & ~w_have;
  assign w_held = w_have & ~aw_have;
  assign wr_wait = wr_issue | (pre_wr_wait & clk_rst_n_q & ~wr_done);
  assign bvalid = (pre_bvalid & ~bready_q) | b_answer;
  assign bslverr = b_answer ? (~clk_rst_n_q | ~wr_done) : pre_bslverr;
  assign awready = clk_rst_n_q & ~aw_held & ~wr_wait & ~bvalid;
  assign wready = clk_rst_n_q & ~w_held & ~wr_wait & ~bvalid;
  assign refuse = (pre_refuse | ~clk_rst_n_q) & (aw_held | w_held);
  assign wr_req = clk_rst_n_q & (pre_wr_req ^ wr_issue);
  assign awaddr = aw_take_q ? awaddr_in_q : pre_awaddr;
  assign wdata = w_take_q ? wdata_in_q : pre_wdata;
  assign wstrb = w_take_q ? wstrb_in_q : pre_wstrb;

  // read channel
  assign rd_done = pre_rd_wait & (rd_ack_q == pre_rd_req);
  assign r_answer = ((ar_take_q | pre_rd_wait) & ~clk_rst_n_q) | rd_done;
  assign rd_wait = clk_rst_n_q & (ar_take_q | (pre_rd_wait & ~rd_done));
  assign rvalid = (pre_rvalid & ~rready_q) | r_answer;
  assign rslverr = r_answer ? ~clk_rst_n_q : pre_rslverr;
  assign rdata = r_answer ? (clk_rst_n_q ? rdata_in_q : 32'd0) : pre_rdata;
  assign arready = clk_rst_n_q & ~rd_wait & ~rvalid;
  assign rd_req = clk_rst_n_q & (pre_rd_req ^ ar_take_q);
  assign araddr = ar_take_q ? araddr_in_q : pre_araddr;

  // The mask reaches the port readies, and through them only the three take
  // flops below.
  assign s_axi_awready = awready & mask_n;
  assign s_axi_wready = wready & mask_n;
  assign s_axi_arready = arready & mask_n;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      pre_aw_held <= 1'b0;
      pre_w_held <= 1'b0;
      pre_refuse <= 1'b0;
      pre_wr_wait <= 1'b0;
      pre_wr_req <= 1'b0;
      pre_bvalid <= 1'b0;
      pre_bslverr <= 1'b0;
      pre_rd_wait <= 1'b0;
      pre_rd_req <= 1'b0;
      pre_rvalid <= 1'b0;
      pre_rslverr <= 1'b0;
      pre_rdata <= 32'd0;
      aw_take_q <= 1'b0;
      w_take_q <= 1'b0;
      ar_take_q <= 1'b0;
      clk_rst_n_q <= 1'b0;
      bready_q <= 1'b0;
      rready_q <= 1'b0;
      wr_ack_q <= 1'b0;
      rd_ack_q <= 1'b0;
    end else begin
      pre_aw_held <= aw_held;
      pre_w_held <= w_held;
      pre_refuse <= refuse;
      pre_wr_wait <= wr_wait;
      pre_wr_req <= wr_req;
      pre_bvalid <= bvalid;
      pre_bslverr <= bslverr;
      pre_rd_wait <= rd_wait;
      pre_rd_req <= rd_req;
      pre_rvalid <= rvalid;
      pre_rslverr <= rslverr;
      pre_rdata <= rdata;
      aw_take_q <= s_axi_awvalid & s_axi_awready;
      w_take_q <= s_axi_wvalid & s_axi_wready;
      ar_take_q <= s_axi_arvalid & s_axi_arready;
      clk_rst_n_q <= clk_rst_n;
      bready_q <= s_axi_bready;
      rready_q <= s_axi_rready;
      wr_ack_q <= wr_ack_tgl;
      rd_ack_q <= rd_ack_tgl;
    end
  end

  // held addresses and data, and the port values of each open channel
  always_ff @(posedge aclk) begin
    pre_awaddr <= awaddr;
    pre_wdata <= wdata;
    pre_wstrb <= wstrb;
    pre_araddr <= araddr;
    if (awready) begin
      awaddr_in_q <= s_axi_awaddr;
    end
    if (wready) begin
      wdata_in_q <= s_axi_wdata;
      wstrb_in_q <= s_axi_wstrb;
    end
    if (arready) begin
      araddr_in_q <= s_axi_araddr;
    end
    if (rd_wait) begin
      rdata_in_q <= rd_data;
    end
  end

  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {bslverr, 1'b0};
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = {rslverr, 1'b0};
  assign s_axi_rdata = rdata;
  assign wr_req_tgl = wr_req;
  assign wr_addr = awaddr;
  assign wr_data = wdata;
  assign wr_strb = wstrb;
  assign rd_req_tgl = rd_req;
  assign rd_addr = araddr;

  // one transfer per channel
  assert property (@(posedge aclk) disable iff (!rst_n) !(b_answer & pre_bvalid));
  assert property (@(posedge aclk) disable iff (!rst_n) !(r_answer & pre_rvalid));
  assert property (@(posedge aclk) disable iff (!rst_n) !(wr_wait & (aw_held | w_held)));

endmodule
