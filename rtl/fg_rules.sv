// ============================================================================
// fg_rules.sv   fragment classification and rule drops
// ============================================================================

module fg_rules (
  input  logic        clk,
  input  logic        reset,
  input  logic        walk_valid,
  input  logic        end_too_long,
  input  logic        end_leaving,
  input  logic        end_truncated,
  input  logic        end_repeated,
  input  logic        end_malformed,
  input  logic [7:0]  end_type,
  input  logic [7:0]  end_offset,
  input  logic        frag,
  input  logic [12:0] frag_offset,
  input  logic        more,
  input  logic [15:0] length,
  output logic        valid,
  output logic [1:0]  verdict,
  output logic [3:0]  reason,
  output logic        lookup_valid,
  output logic        lookup_first,
  output logic        lookup_mark_bad
);

  localparam logic [1:0] FORWARD  = 2'd0;
  localparam logic [1:0] ATOMIC   = 2'd1;
  localparam logic [1:0] FRAGMENT = 2'd2;
  localparam logic [1:0] DROP     = 2'd3;

  localparam logic [3:0] NONE             = 4'd0;
  localparam logic [3:0] FIRST_INCOMPLETE = 4'd1;
  localparam logic [3:0] REPEATED_FH      = 4'd2;
  localparam logic [3:0] CHAIN_TOO_LONG   = 4'd4;
  localparam logic [3:0] MALFORMED        = 4'd5;
  localparam logic [3:0] EXT_BEYOND       = 4'd7;
  localparam logic [3:0] FRAG_OVERSIZE    = 4'd8;
  localparam logic [3:0] FRAG_UNALIGNED   = 4'd9;

  // --------------------------------------------------------------------------
  // Fragment class
  // --------------------------------------------------------------------------

  logic atomic;
  logic first;
  logic access;

  assign atomic = frag && frag_offset == 13'd0 && !more;
  assign first  = frag && frag_offset == 13'd0 && more;
  assign access = frag && !atomic;

  // --------------------------------------------------------------------------
  // Upper-layer header complete in the vector and the packet
  // --------------------------------------------------------------------------

  logic [4:0] minimum;
  logic [8:0] upper_end;
  logic       complete;

  always_comb begin
    case (end_type)
      8'd6:    minimum = 5'd20;
      8'd17:   minimum = 5'd8;
      8'd58:   minimum = 5'd4;
      8'd59:   minimum = 5'd0;
      default: minimum = 5'd8;
    endcase
  end

  assign upper_end = {1'b0, end_offset} + {4'd0, minimum};
  assign complete  = upper_end <= 9'd128 && {7'd0, upper_end} <= length;

  // --------------------------------------------------------------------------
  // Fragment size, RFC 8200 section 4.5
  // --------------------------------------------------------------------------

  // The headers ahead of the fragmentable part are multiples of 8 bytes, so
  // the payload limit of 65,535 bytes becomes 65,583 on the packet length.
  logic [17:0] reassembled_end;
  logic        oversize;
  logic        unaligned;

  assign reassembled_end = {2'b00, frag_offset, 3'b000} + {2'b00, length};
  assign oversize        = frag && reassembled_end > 18'd65583;
  assign unaligned       = frag && more && length[2:0] != 3'd0;

  // --------------------------------------------------------------------------
  // Drop reason and verdict before the table
  // --------------------------------------------------------------------------

  logic [3:0] rule_reason;
  logic [1:0] rule_verdict;

  // A first fragment that reaches the last branch ended at its upper-layer
  // header.
  always_comb begin
    if (end_too_long) begin
      rule_reason = CHAIN_TOO_LONG;
    end else if (end_truncated || end_malformed) begin
      rule_reason = MALFORMED;
    end else if (end_repeated) begin
      rule_reason = REPEATED_FH;
    end else if (end_leaving) begin
      rule_reason = first ? FIRST_INCOMPLETE : EXT_BEYOND;
    end else if (first && !complete) begin
      rule_reason = FIRST_INCOMPLETE;
    end else if (oversize) begin
      rule_reason = FRAG_OVERSIZE;
    end else if (unaligned) begin
      rule_reason = FRAG_UNALIGNED;
    end else begin
      rule_reason = NONE;
    end
  end

  always_comb begin
    if (rule_reason != NONE) begin
      rule_verdict = DROP;
    end else if (access) begin
      rule_verdict = FRAGMENT;
    end else if (atomic) begin
      rule_verdict = ATOMIC;
    end else begin
      rule_verdict = FORWARD;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup request, cycle WALK_DEPTH + 2
  // --------------------------------------------------------------------------

  // A fragment dropped here still reaches the table, to mark its train bad.
  // Atomic fragments make no access, so their drops mark nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid           <= 1'b0;
      lookup_valid    <= 1'b0;
      lookup_first    <= 1'b0;
      lookup_mark_bad <= 1'b0;
    end else begin
      valid           <= walk_valid;
      lookup_valid    <= walk_valid && access;
      lookup_first    <= walk_valid && first;
      lookup_mark_bad <= walk_valid && access && rule_reason != NONE;
    end
  end

  always_ff @(posedge clk) begin
    verdict <= rule_verdict;
    reason  <= rule_reason;
  end

endmodule
