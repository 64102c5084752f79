// ============================================================================
// vtd_epoch_timer.sv : epoch length counter and strobe
// ============================================================================
module vtd_epoch_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] epoch_len,
  output logic        epoch_strobe,
  output logic [31:0] epoch_count,
  output logic [4:0]  dump_slot
);

  localparam logic [4:0] LAST_SLOT = 5'd23;

  // remaining counts the samples of the epoch after the one now held
  // in the sample root registers
  logic        running;
  logic [19:0] remaining;
  logic        epoch_end;

  assign epoch_end = running && (remaining == 20'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      remaining <= 20'd0;
    end else begin
      running <= 1'b1;
      if (!running || epoch_end) begin
        remaining <= epoch_len - 20'd1;
      end else begin
        remaining <= remaining - 20'd1;
      end
    end
  end

  // Strobe and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_strobe <= 1'b0;
      epoch_count  <= 32'd0;
      dump_slot    <= LAST_SLOT;
    end else begin
      epoch_strobe <= epoch_end;
      if (epoch_end) begin
        epoch_count <= epoch_count + 32'd1;
        dump_slot   <= (dump_slot == LAST_SLOT) ? 5'd0 : dump_slot + 5'd1;
      end
    end
  end

endmodule
