// Eight-entry result FIFO whose head is the result port's output flops, plus
// the history of the last eight pushes. res_ready arrives late in the cycle,
// so every next state is formed for both outcomes first and the pop picks
// one at the end. A push is taken only while the FIFO is not full, whatever
// the pop does, so res_ready reaches the head and occupancy flops and nothing
// upstream.
module mpie_result_fifo (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mask_n,
  input  logic            push,
  input  logic [11:0]     push_delay,
  input  logic [15:0]     push_strength,
  input  logic            push_last,
  output logic            push_ready,
  output logic            res_valid,
  input  logic            res_ready,
  output logic [11:0]     res_delay,
  output logic [15:0]     res_strength,
  output logic            res_last,
  output logic            nonempty,
  output logic [3:0]      count,
  output logic [8*32-1:0] history
);

  localparam int SLOTS = 7;

  // entry: [28] last, [27:16] delay, [15:0] strength
  typedef logic [28:0] entry_t;

  entry_t      head_q;
  logic        head_valid_q;
  entry_t      slot_q [SLOTS];
  logic [2:0]  read_ptr_q;
  logic [2:0]  write_ptr_q;
  logic [3:0]  count_q;
  entry_t      history_q [8];

  entry_t      incoming;
  logic        pop;
  logic        full;
  logic        slots_empty;
  logic [2:0]  read_ptr_inc;
  logic [2:0]  write_ptr_inc;
  entry_t      head_if_pop;
  entry_t      head_if_hold;
  logic        taken;
  logic        store;
  logic        read_step;

  assign incoming = {push_last, push_delay, push_strength};

  // The asynchronous reset mask goes to res_valid only; a pop while it is
  // low is cleared by the clk reset that follows it.
  assign pop         = head_valid_q & res_ready;
  assign full        = count_q[3];
  assign slots_empty = (count_q[3:1] == 3'd0);
  assign push_ready  = ~full;

  assign read_ptr_inc  = (read_ptr_q == 3'(SLOTS - 1)) ? 3'd0 : read_ptr_q + 3'd1;
  assign write_ptr_inc = (write_ptr_q == 3'(SLOTS - 1)) ? 3'd0 : write_ptr_q + 3'd1;

  // Behind a valid head every taken push is written to a slot. When the
  // slots are empty and the head pops, the entry goes to the head as well and
  // the read pointer steps over its slot, so the slot write never waits for
  // res_ready.
  assign taken     = push & ~full;
  assign store     = taken & head_valid_q;
  assign read_step = ~slots_empty | taken;

  // both outcomes ahead of the pop
  assign head_if_pop  = slots_empty ? incoming : slot_q[read_ptr_q];
  assign head_if_hold = head_valid_q ? head_q : incoming;

  // head and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      read_ptr_q   <= '0;
      write_ptr_q  <= '0;
      count_q      <= '0;
    end else begin
      if (pop) begin
        head_valid_q <= taken | ~slots_empty;
        read_ptr_q   <= read_step ? read_ptr_inc : read_ptr_q;
        count_q      <= taken ? count_q : count_q - 4'd1;
      end else begin
        head_valid_q <= head_valid_q | taken;
        count_q      <= taken ? count_q + 4'd1 : count_q;
      end
      if (store) begin
        write_ptr_q <= write_ptr_inc;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_q <= pop ? head_if_pop : head_if_hold;
    if (store) begin
      slot_q[write_ptr_q] <= incoming;
    end
  end

  // history, newest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        history_q[e] <= '0;
      end
    end else if (taken) begin
      history_q[0] <= incoming;
      for (int e = 1; e < 8; e++) begin
        history_q[e] <= history_q[e-1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      history[32*e +: 32] = {history_q[e][28], 3'b0, history_q[e][27:0]};
    end
  end

  assign res_valid    = head_valid_q & mask_n;
  assign res_delay    = head_q[27:16];
  assign res_strength = head_q[15:0];
  assign res_last     = head_q[28];
  assign nonempty     = head_valid_q;
  assign count        = count_q;

  // occupancy
  assert property (@(posedge clk) disable iff (!rst_n) head_valid_q == (count_q != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= 4'd8);

endmodule
