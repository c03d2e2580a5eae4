// Capture registers each beat from the equalizer and writes it one cycle later
// into the fill bank, at the address of its beat number. Bank A fills first,
// then the banks alternate, and a complete bank stays full until the sequencer
// releases it. cap_ready looks one cycle ahead with cap_valid, so it is already
// low in the cycle after the beat that completes a bank while the other bank is
// still in use.
module mpie_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mask_n,
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic         cap_first,
  input  logic [63:0]  cap_symbols,
  input  logic [255:0] cap_errors,
  output logic [1:0]   rec_we,
  output logic [7:0]   rec_waddr,
  output logic [255:0] rec_err_wdata,
  output logic [63:0]  rec_sym_wdata,
  output logic [1:0]   bank_full,
  input  logic [1:0]   bank_release,
  output logic         framing_error
);

  logic         ready_q;
  logic         fill_bank;
  logic         in_record;
  logic [7:0]   beat_count;
  logic [1:0]   full_q;
  logic [1:0]   write_q;
  logic [7:0]   waddr_q;
  logic         framing_q;
  logic [255:0] err_q;
  logic [63:0]  sym_q;

  logic         take;
  logic         keep;
  logic         last_beat;
  logic         complete;
  logic         fill_next;
  logic [1:0]   full_next;

  // handshake: the asynchronous reset mask goes to the port pin only, and
  // the take is formed from the ready flop, so every flop sees one take at
  // each edge. A beat taken while the mask is low is cleared by the clk
  // reset that follows it.
  assign cap_ready = ready_q & mask_n;
  assign take = cap_valid & ready_q;
  assign keep = take & (cap_first | in_record);
  assign last_beat = in_record & (beat_count == 8'hff);
  assign complete = take & ~cap_first & last_beat;

  // bank state
  assign fill_next = fill_bank ^ complete;
  assign full_next[0] = (full_q[0] | (write_q[0] & (waddr_q == 8'hff))) & ~bank_release[0];
  assign full_next[1] = (full_q[1] | (write_q[1] & (waddr_q == 8'hff))) & ~bank_release[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      fill_bank <= 1'b0;
      in_record <= 1'b0;
      beat_count <= 8'd0;
      full_q <= 2'b00;
      write_q <= 2'b00;
      waddr_q <= 8'd0;
      framing_q <= 1'b0;
    end else begin
      ready_q <= ~full_next[fill_next];
      fill_bank <= fill_next;
      full_q <= full_next;
      write_q[0] <= keep & ~fill_bank;
      write_q[1] <= keep & fill_bank;
      framing_q <= take & cap_first & in_record;

      if (take) begin
        in_record <= cap_first | (in_record & ~last_beat);
      end

      if (keep) begin
        beat_count <= cap_first ? 8'd1 : beat_count + 8'd1;
        waddr_q <= cap_first ? 8'd0 : beat_count;
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (keep) begin
      err_q <= cap_errors;
      sym_q <= cap_symbols;
    end
  end

  assign rec_we = write_q;
  assign rec_waddr = waddr_q;
  assign rec_err_wdata = err_q;
  assign rec_sym_wdata = sym_q;
  assign bank_full = full_q;
  assign framing_error = framing_q;

  // bank invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(write_q[0] & write_q[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_q[0] & full_q[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_q[1] & full_q[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_release[0] & ~full_q[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_release[1] & ~full_q[1]));

endmodule
