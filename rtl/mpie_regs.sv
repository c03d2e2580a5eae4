// The register file serves the toggle requests that the AXI slave sends over
// from aclk. A request is acted on in the cycle in which its toggle differs
// from our acknowledge, and the acknowledge then follows it. Every read
// completes in that cycle except a lag window read, which waits for a grant of
// the lag SRAMs and takes the word in the cycle after the grant.
module mpie_regs #(
  parameter int NUM_COLUMNS = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           wr_req_tgl,
  // No field uses byte offsets, data bits [31:24] or strobe bit 3.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    wr_addr,
  input  logic [31:0]    wr_data,
  input  logic [3:0]     wr_strb,
  output logic           wr_ack_tgl,
  input  logic           rd_req_tgl,
  input  logic [11:0]    rd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           rd_ack_tgl,
  output logic [31:0]    rd_data,
  output logic           cfg_run,
  output logic           cfg_hold,
  output logic [3:0]     cfg_k,
  output logic [2:0]     cfg_iter_m1,
  output logic [23:0]    cfg_threshold,
  input  logic [1:0]     seq_state,
  input  logic [8:0]     records_done,
  input  logic [1:0]     bank_full,
  input  logic [1:0]     bank_busy,
  input  logic [3:0]     fifo_count,
  input  logic [31:0]    blocks_done,
  input  logic           framing_error,
  input  logic [9*32-1:0] r_sums,
  input  logic [8*32-1:0] history,
  output logic           win_req,
  output logic [7:0]     win_addr,
  input  logic           win_grant,
  input  logic [255:0]   lag_rdata
);

  localparam int PASSES = (2048 + NUM_COLUMNS - 1) / NUM_COLUMNS + 1;

  // word addresses
  localparam logic [9:0] INFO = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] AVERAGE = 10'h002;
  localparam logic [9:0] ITER = 10'h003;
  localparam logic [9:0] THRESH = 10'h004;
  localparam logic [9:0] STATUS = 10'h005;
  localparam logic [9:0] FRAMING = 10'h006;
  localparam logic [9:0] BLOCKS = 10'h007;
  localparam logic [9:0] WIN_ADDR = 10'h008;
  localparam logic [9:0] WIN_DATA = 10'h009;

  // window read states
  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_GRANT = 2'd1;
  localparam logic [1:0] READ_DATA = 2'd2;

  logic        wr_ack_q;
  logic        rd_ack_q;
  logic [31:0] rd_data_q;
  logic [1:0]  read_state;
  logic [7:0]  win_addr_q;
  logic [2:0]  win_lane_q;
  logic        index_written;
  logic        lag_count;

  logic        run_q;
  logic        hold_q;
  logic [3:0]  k_q;
  logic [2:0]  iter_q;
  logic [23:0] threshold_q;
  logic [15:0] framing_q;
  logic [11:0] index_q;
  logic [1:0]  space_q;

  logic        write;
  logic        read;
  logic [9:0]  wr_word;
  logic [9:0]  rd_word;
  logic        win_addr_write;
  logic        win_data_read;
  logic        lag_read;
  logic [3:0]  k_written;
  logic [31:0] r_value;
  logic [31:0] history_value;
  logic [31:0] window_value;
  logic [31:0] read_value;
  logic [31:0] lag_value;

  // requests
  assign write = (wr_req_tgl ^ wr_ack_q) & axi_rst_n;
  assign read = (rd_req_tgl ^ rd_ack_q) & axi_rst_n & (read_state == READ_IDLE);
  assign wr_word = wr_addr[11:2];
  assign rd_word = rd_addr[11:2];
  assign win_addr_write = write & (wr_word == WIN_ADDR);
  assign win_data_read = read & (rd_word == WIN_DATA);
  assign lag_read = win_data_read & (space_q == 2'd0) & ~index_q[11];
  assign k_written = (wr_data[3:0] > 4'd8) ? 4'd8 : wr_data[3:0];

  // fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      hold_q <= 1'b0;
      k_q <= 4'd0;
      iter_q <= 3'd7;
      threshold_q <= 24'd0;
      framing_q <= 16'd0;
      index_q <= 12'd0;
      space_q <= 2'd0;
    end else begin
      if (write & wr_strb[0]) begin
        if (wr_word == CTRL) begin
          run_q <= wr_data[0];
          hold_q <= wr_data[1];
        end
        if (wr_word == AVERAGE) begin
          k_q <= k_written;
        end
        if (wr_word == ITER) begin
          iter_q <= wr_data[2:0];
        end
      end

      if (write & (wr_word == THRESH)) begin
        if (wr_strb[0]) begin
          threshold_q[7:0] <= wr_data[7:0];
        end
        if (wr_strb[1]) begin
          threshold_q[15:8] <= wr_data[15:8];
        end
        if (wr_strb[2]) begin
          threshold_q[23:16] <= wr_data[23:16];
        end
      end

      // The clear wins over a framing error in the same cycle.
      if (write & (wr_word == FRAMING)) begin
        framing_q <= 16'd0;
      end else if (framing_error & (framing_q != 16'hffff)) begin
        framing_q <= framing_q + 16'd1;
      end

      // A lag read counts the index up in the cycle after its word returns,
      // and only while the AXI reset has not reached this domain. A word that
      // returns at the aclk edge where the synchronized reset falls is never
      // answered, because the slave is idle by the next aclk edge. A WIN_ADDR
      // write during the wait, or in the cycle of the read, stands.
      if (win_addr_write) begin
        if (wr_strb[0]) begin
          index_q[7:0] <= wr_data[7:0];
        end
        if (wr_strb[1]) begin
          index_q[11:8] <= wr_data[11:8];
          space_q <= wr_data[13:12];
        end
      end else if (win_data_read & ~lag_read) begin
        index_q <= index_q + 12'd1;
      end else if (lag_count & axi_rst_n) begin
        index_q <= index_q + 12'd1;
      end
    end
  end

  // window sources
  always_comb begin
    r_value = 32'd0;
    for (int d = 0; d < 9; d++) begin
      if (index_q == 12'(d)) begin
        r_value = r_sums[32*d +: 32];
      end
    end
  end

  always_comb begin
    history_value = 32'd0;
    for (int e = 0; e < 8; e++) begin
      if (index_q == 12'(e)) begin
        history_value = history[32*e +: 32];
      end
    end
  end

  always_comb begin
    case (space_q)
      2'd1: window_value = r_value;
      2'd2: window_value = history_value;
      default: window_value = 32'd0;
    endcase
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    case (rd_word)
      INFO: begin
        read_value[7:0] = 8'(NUM_COLUMNS);
        read_value[15:8] = 8'(PASSES);
      end
      CTRL: begin
        read_value[0] = run_q;
        read_value[1] = hold_q;
      end
      AVERAGE: read_value[3:0] = k_q;
      ITER: read_value[2:0] = iter_q;
      THRESH: read_value[23:0] = threshold_q;
      STATUS: begin
        read_value[1:0] = seq_state;
        read_value[12:4] = records_done;
        read_value[17:16] = bank_full & ~bank_busy;
        read_value[23:20] = fifo_count;
      end
      FRAMING: read_value[15:0] = framing_q;
      BLOCKS: read_value = blocks_done;
      WIN_ADDR: begin
        read_value[11:0] = index_q;
        read_value[13:12] = space_q;
      end
      WIN_DATA: read_value = window_value;
      default: read_value = 32'd0;
    endcase
  end

  assign lag_value = lag_rdata[32*win_lane_q +: 32];

  // acknowledges and read data
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      wr_ack_q <= 1'b0;
      rd_ack_q <= 1'b0;
      read_state <= READ_IDLE;
    end else begin
      wr_ack_q <= wr_req_tgl;

      case (read_state)
        READ_IDLE: begin
          if (lag_read) begin
            read_state <= READ_GRANT;
          end else if (read) begin
            rd_ack_q <= rd_req_tgl;
          end
        end
        READ_GRANT: begin
          if (win_grant) begin
            read_state <= READ_DATA;
          end
        end
        default: begin
          rd_ack_q <= rd_req_tgl;
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lag_read) begin
      win_addr_q <= index_q[10:3];
      win_lane_q <= index_q[2:0];
    end
  end

  // index written while a lag read waits
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      index_written <= 1'b0;
    end else if (win_addr_write & (lag_read | (read_state == READ_GRANT))) begin
      index_written <= 1'b1;
    end else if (read_state == READ_DATA) begin
      index_written <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      lag_count <= 1'b0;
    end else begin
      lag_count <= (read_state == READ_DATA) & ~index_written & ~win_addr_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DATA) begin
      rd_data_q <= lag_value;
    end else if (read & ~lag_read) begin
      rd_data_q <= read_value;
    end
  end

  assign wr_ack_tgl = wr_ack_q;
  assign rd_ack_tgl = rd_ack_q;
  assign rd_data = rd_data_q;
  assign cfg_run = run_q;
  assign cfg_hold = hold_q;
  assign cfg_k = k_q;
  assign cfg_iter_m1 = iter_q;
  assign cfg_threshold = threshold_q;
  assign win_req = (read_state == READ_GRANT);
  assign win_addr = win_addr_q;

  // read state never reaches 3
  assert property (@(posedge clk) disable iff (!rst_n) read_state != 2'd3);

endmodule
