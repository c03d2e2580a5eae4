// The sequencer runs one averaging block at a time: 2^k records through
// alignment, array and accumulator, then the solve. It starts a record when the
// next bank in turn is full, releases that bank once alignment has read it, and
// counts records by the accumulator's record_done. Root enables rise in the
// cycle that computes a start pulse, so the gated unit gets the edge that
// samples it.
module mpie_sequencer #(
  parameter int NUM_COLUMNS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic        cfg_hold,
  input  logic [3:0]  cfg_k,
  input  logic [2:0]  cfg_iter_m1,
  input  logic [23:0] cfg_threshold,
  input  logic [1:0]  bank_full,
  output logic [1:0]  bank_release,
  output logic [1:0]  bank_busy,
  output logic        align_start,
  output logic        align_bank,
  input  logic        align_busy,
  input  logic        align_reads_done,
  output logic        first_record,
  input  logic        accum_busy,
  input  logic        accum_record_done,
  output logic        solver_start,
  output logic [3:0]  blk_k,
  output logic [2:0]  blk_iter_m1,
  output logic [23:0] blk_threshold,
  input  logic        solver_busy,
  input  logic        solver_block_done,
  input  logic        fifo_nonempty,
  output logic        corr_en_next,
  output logic        accum_en_next,
  output logic        solver_en_next,
  output logic [1:0]  state,
  output logic [8:0]  records_done,
  output logic [31:0] blocks_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CORRELATE = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  logic [1:0]  state_q;
  logic        next_bank;
  logic        bank_q;
  logic        align_start_q;
  logic        solver_start_q;
  logic        in_flight;
  logic        reading;
  logic        first_q;
  logic [1:0]  release_q;
  logic [8:0]  records_q;
  logic [31:0] blocks_q;
  logic [3:0]  k_q;
  logic [2:0]  iter_q;
  logic [23:0] threshold_q;

  logic        next_full;
  logic        block_start;
  logic        record_start;
  logic [8:0]  last_record;
  logic        block_end;
  logic        solve_go;
  logic        solve_end;

  // start and end conditions
  assign next_full = next_bank ? bank_full[1] : bank_full[0];
  assign block_start = (state_q == IDLE) & cfg_run & next_full;
  assign record_start = block_start | ((state_q == CORRELATE) & ~in_flight & next_full);

  always_comb begin
    last_record = 9'd0;
    for (int i = 0; i < 8; i++) begin
      last_record[i] = (k_q > 4'(i));
    end
  end

  assign block_end = (state_q == CORRELATE) & accum_record_done & (records_q == last_record);
  assign solve_go = ((block_end | (state_q == HELD)) & ~cfg_hold);
  assign solve_end = (state_q == SOLVE) & solver_block_done;

  // root enables
  assign corr_en_next = record_start | in_flight | align_busy;
  assign accum_en_next = record_start | in_flight | accum_busy;
  assign solver_en_next = solve_go | (state_q == SOLVE) | solver_busy | fifo_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      next_bank <= 1'b0;
      bank_q <= 1'b0;
      align_start_q <= 1'b0;
      solver_start_q <= 1'b0;
      in_flight <= 1'b0;
      reading <= 1'b0;
      first_q <= 1'b0;
      release_q <= 2'b00;
      records_q <= 9'd0;
      blocks_q <= 32'd0;
      k_q <= 4'd0;
      iter_q <= 3'd7;
      threshold_q <= 24'd0;
    end else begin
      align_start_q <= record_start;
      solver_start_q <= solve_go;
      release_q[0] <= align_reads_done & ~bank_q;
      release_q[1] <= align_reads_done & bank_q;
      next_bank <= next_bank ^ align_reads_done;

      if (record_start) begin
        bank_q <= next_bank;
        in_flight <= 1'b1;
      end else if (accum_record_done) begin
        in_flight <= 1'b0;
      end

      // bank under correlation
      if (record_start) begin
        reading <= 1'b1;
      end else if (align_reads_done) begin
        reading <= 1'b0;
      end

      // block configuration
      if (block_start) begin
        k_q <= (cfg_k > 4'd8) ? 4'd8 : cfg_k;
        iter_q <= cfg_iter_m1;
        threshold_q <= cfg_threshold;
        records_q <= 9'd0;
        first_q <= 1'b1;
      end else if (accum_record_done) begin
        records_q <= records_q + 9'd1;
        first_q <= 1'b0;
      end

      if (solve_end) begin
        blocks_q <= blocks_q + 32'd1;
      end

      // state
      case (state_q)
        IDLE: begin
          if (block_start) begin
            state_q <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (block_end) begin
            state_q <= cfg_hold ? HELD : SOLVE;
          end
        end
        HELD: begin
          if (!cfg_hold) begin
            state_q <= SOLVE;
          end
        end
        default: begin
          if (solver_block_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign bank_release = release_q;
  // A bank stays busy until capture has cleared its full flag, which happens
  // at the edge after its release.
  assign bank_busy[0] = (reading & ~bank_q) | release_q[0];
  assign bank_busy[1] = (reading & bank_q) | release_q[1];
  assign align_start = align_start_q;
  assign align_bank = bank_q;
  assign first_record = first_q;
  assign solver_start = solver_start_q;
  assign blk_k = k_q;
  assign blk_iter_m1 = iter_q;
  assign blk_threshold = threshold_q;
  assign state = state_q;
  assign records_done = records_q;
  assign blocks_done = blocks_q;

  // column count and unit handshakes
  initial begin
    assert (NUM_COLUMNS >= 12 && NUM_COLUMNS <= 20);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(accum_record_done & ~in_flight));
  assert property (@(posedge clk) disable iff (!rst_n) !(align_reads_done & ~in_flight));
  assert property (@(posedge clk) disable iff (!rst_n) !(solver_block_done & (state_q != SOLVE)));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_start & align_busy));

endmodule
