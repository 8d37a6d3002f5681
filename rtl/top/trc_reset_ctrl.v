// Core reset and lock-loss status
module trc_reset_ctrl (
  input      clk,
  input      rst_n,
  input      lock,
  input      lock_lost_clear,
  input      stream_stall_set,
  input      stream_stall_clear,
  output reg rst_n_q,
  output reg core_rst,
  output reg lock_lost,
  output reg stream_stall
);

  reg       lock_prev;
  reg [3:0] hold_count;

  wire hold_done = &hold_count;
  wire lock_fall = lock_prev & ~lock;

  // North input register
  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Reset held 16 cycles past rst_n and lock
  always @(posedge clk) begin
    if (!rst_n_q || !lock) begin
      hold_count <= 4'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  always @(posedge clk) begin
    core_rst <= !rst_n_q || !lock || !hold_done;
  end

  // Lock-loss sticky bit
  // The lock-loss reset must not clear it, so only rst_n and the W1C write
  // do; a fall in the same cycle as the write wins.
  always @(posedge clk) begin
    lock_prev <= lock;
    if (!rst_n_q) begin
      lock_lost <= 1'b0;
    end else if (lock_fall) begin
      lock_lost <= 1'b1;
    end else if (lock_lost_clear) begin
      lock_lost <= 1'b0;
    end
  end

  // STREAM_STALL sticky bit (release 1.3), cleared like LOCK_LOST by rst_n and the W1C write only,
  // so the lock-loss reset keeps it; a set in the cycle of the clear wins
  always @(posedge clk) begin
    if (!rst_n_q) begin
      stream_stall <= 1'b0;
    end else begin
      stream_stall <= stream_stall_set | (stream_stall & ~stream_stall_clear);
    end
  end

endmodule
