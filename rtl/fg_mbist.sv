// ============================================================================
// fg_mbist.sv   March C- engine for the table macros
// ============================================================================

module fg_mbist (
  input  logic        clk,
  input  logic        reset,
  input  logic        mbist_mode,
  input  logic        start,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [11:0] bist_miscompare,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Odd elements write 1 and even ones read 1, so element bit 0 gives both.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       address_done;
  logic       compare_due;

  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address    = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign address_done    = bist_we | (element == LAST_ELEMENT);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Leaving memory test mode abandons a running test
  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      element   <= 3'd0;
      bist_addr <= 8'd0;
      bist_we   <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      element   <= 3'd0;
      bist_addr <= 8'd0;
      bist_we   <= 1'b1;
    end else if (!mbist_mode) begin
      running <= 1'b0;
    end else if (running) begin
      if (!address_done) begin
        bist_we <= 1'b1;
      end else if (!last_address) begin
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
        bist_we   <= element == 3'd0;
      end else if (element == LAST_ELEMENT) begin
        running <= 1'b0;
      end else begin
        element   <= element + 3'd1;
        bist_addr <= next_descending ? 8'd255 : 8'd0;
        bist_we   <= 1'b0;
      end
    end
  end

  assign bist_ce   = running;
  assign bist_data = element[0];

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Read data is on the macro outputs one cycle after the read, and the
  // wrappers' miscompare one cycle after that.
  always_ff @(posedge clk) begin
    if (reset | !mbist_mode) begin
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      compare_due <= 1'b0;
    end else begin
      bist_check  <= running & ~bist_we;
      bist_expect <= ~element[0];
      compare_due <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      done <= 1'b0;
      fail <= '0;
    end else if (compare_due) begin
      done <= ~bist_check & ~running;
      fail <= fail | bist_miscompare;
    end
  end

  assign busy = running | bist_check | compare_due;

endmodule
