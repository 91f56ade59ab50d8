// ============================================================================
// fg_walker.sv   extension header walker
// ============================================================================

module fg_walker #(
  parameter int WALK_DEPTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [7:0]          in_next_header,
  input  logic [15:0]         in_length,
  input  logic [10:0][7:0]    in_types,
  input  logic [10:0][7:0]    in_lengths,
  input  logic [10:0][12:0]   in_offsets,
  input  logic [10:0]         in_more,
  input  logic [10:0][31:0]   in_idents,
  output logic [WALK_DEPTH:1] stage_valid,
  output logic                end_too_long,
  output logic                end_leaving,
  output logic                end_truncated,
  output logic                end_repeated,
  output logic                end_malformed,
  output logic [7:0]          end_type,
  output logic [7:0]          end_offset,
  output logic                frag,
  output logic [12:0]         frag_offset,
  output logic                more,
  output logic [31:0]         ident,
  output logic [15:0]         length
);

  // --------------------------------------------------------------------------
  // Types and codes
  // --------------------------------------------------------------------------

  localparam logic [7:0] HOP_BY_HOP   = 8'd0;
  localparam logic [7:0] ROUTING      = 8'd43;
  localparam logic [7:0] FRAGMENT     = 8'd44;
  localparam logic [7:0] AUTH         = 8'd51;
  localparam logic [7:0] DEST_OPTIONS = 8'd60;

  // A position counts 8-byte steps from byte 40. Positions 0 to 10 lie in the
  // vector, and FAR stands for byte 256 and beyond.
  localparam int         POSITIONS = 11;
  localparam logic [4:0] FAR       = 5'd27;

  localparam logic [2:0] WALKING   = 3'd0;
  localparam logic [2:0] UPPER     = 3'd1;
  localparam logic [2:0] LEAVING   = 3'd2;
  localparam logic [2:0] TRUNCATED = 3'd3;
  localparam logic [2:0] REPEATED  = 3'd4;
  localparam logic [2:0] MALFORMED = 3'd5;
  localparam logic [2:0] NONFIRST  = 3'd6;

  typedef struct packed {
    logic [7:0]  next_type;
    logic [4:0]  next_options;
    logic [4:0]  next_auth;
    logic        auth_odd;
    logic [12:0] offset;
    logic        more;
    logic [31:0] ident;
  } header_t;

  typedef struct packed {
    logic [2:0]  stop;
    logic [4:0]  position;
    logic [7:0]  kind;
    logic        frag;
    logic [12:0] offset;
    logic        more;
    logic [31:0] ident;
  } walk_t;

  function automatic logic is_extension(input logic [7:0] kind);
    return kind == HOP_BY_HOP || kind == ROUTING || kind == FRAGMENT || kind == AUTH || kind == DEST_OPTIONS;
  endfunction

  // Full-width sum, saturated at FAR so that an end offset of 256 or more
  // still reads 255
  function automatic logic [4:0] advance(input logic [4:0] position, input logic [7:0] steps);
    logic [8:0] next;
    next = {4'd0, position} + {1'b0, steps} + 9'd1;
    return (next > {4'd0, FAR}) ? FAR : next[4:0];
  endfunction

  // --------------------------------------------------------------------------
  // Header decode at every position, cycle 1
  // --------------------------------------------------------------------------

  header_t decoded [0:POSITIONS-1];

  for (genvar k = 0; k < POSITIONS; k++) begin : g_decode
    always_comb begin
      decoded[k].next_type    = in_types[k];
      decoded[k].next_options = advance(5'(k), in_lengths[k]);
      decoded[k].next_auth    = advance(5'(k), {1'b0, in_lengths[k][7:1]});
      decoded[k].auth_odd     = in_lengths[k][0];
      decoded[k].offset       = in_offsets[k];
      decoded[k].more         = in_more[k];
      decoded[k].ident        = in_idents[k];
    end
  end

  // --------------------------------------------------------------------------
  // Steps, one a cycle
  // --------------------------------------------------------------------------

  // Step s runs in cycle s. Each header is at least 8 bytes long, so step s
  // starts at position s - 1 or later, and the lower positions are dropped.
  // The position is also held one-hot over the positions a step can reach,
  // so that the header select starts straight from flops.
  for (genvar s = 1; s <= WALK_DEPTH; s++) begin : g_step
    logic                   valid_in;
    walk_t                  walk_in;
    logic [POSITIONS-1:s-1] one_hot_in;
    logic [15:0]            length_in;
    header_t                reach [s-1:POSITIONS-1];
    header_t                here;
    logic                   truncated;
    walk_t                  walk_next;
    logic                   gated_clk;
    logic                   valid_q;
    walk_t                  walk_q;
    logic [15:0]            length_q;

    if (s == 1) begin : g_start
      assign valid_in   = in_valid;
      assign walk_in    = '{stop: WALKING, position: 5'd0, kind: in_next_header, default: '0};
      assign one_hot_in = POSITIONS'(1);
      assign length_in  = in_length;
      assign reach      = decoded;
    end else begin : g_follow
      assign valid_in   = g_step[s-1].valid_q;
      assign walk_in    = g_step[s-1].walk_q;
      assign one_hot_in = g_step[s-1].g_keep.one_hot_q;
      assign length_in  = g_step[s-1].length_q;
      assign reach      = g_step[s-1].g_keep.headers_q;
    end

    // Header at the walk position
    always_comb begin
      here = '0;
      for (int k = s - 1; k < POSITIONS; k++) begin
        if (one_hot_in[k]) begin
          here = here | reach[k];
        end
      end
    end

    // Header cut off: position + 8 bytes beyond the packet length
    assign truncated = length_in < {7'd0, {1'b0, walk_in.position} + 6'd6, 3'd0};

    // Walk rules, in order
    always_comb begin
      walk_next = walk_in;
      if (walk_in.stop == WALKING) begin
        if (!is_extension(walk_in.kind)) begin
          walk_next.stop = UPPER;
        end else if (walk_in.position >= 5'(POSITIONS)) begin
          walk_next.stop = LEAVING;
        end else if (truncated) begin
          walk_next.stop = TRUNCATED;
        end else if (walk_in.kind == FRAGMENT && walk_in.frag) begin
          walk_next.stop = REPEATED;
        end else if (s > 1 && walk_in.kind == HOP_BY_HOP) begin
          // Hop-by-Hop may only follow the base header
          walk_next.stop = MALFORMED;
        end else if (walk_in.kind == AUTH && here.auth_odd) begin
          walk_next.stop = MALFORMED;
        end else begin
          walk_next.kind = here.next_type;
          if (walk_in.kind == FRAGMENT) begin
            walk_next.position = walk_in.position + 5'd1;
            walk_next.frag     = 1'b1;
            walk_next.offset   = here.offset;
            walk_next.more     = here.more;
            walk_next.ident    = here.ident;
            if (here.offset != 13'd0) begin
              walk_next.stop = NONFIRST;
            end
          end else if (walk_in.kind == AUTH) begin
            walk_next.position = here.next_auth;
          end else begin
            walk_next.position = here.next_options;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end

    fg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      walk_q   <= walk_next;
      length_q <= length_in;
    end

    // Position and headers that the next step can still reach. The one-hot
    // position only matters while the walk runs, so it needs no hold.
    if (s < WALK_DEPTH) begin : g_keep
      logic [POSITIONS-1:s] one_hot_next;
      logic [POSITIONS-1:s] one_hot_q;
      header_t              headers_q [s:POSITIONS-1];

      always_comb begin
        for (int m = s; m < POSITIONS; m++) begin
          if (walk_in.kind == FRAGMENT) begin
            one_hot_next[m] = one_hot_in[m-1];
          end else if (walk_in.kind == AUTH) begin
            one_hot_next[m] = here.next_auth == 5'(m);
          end else begin
            one_hot_next[m] = here.next_options == 5'(m);
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        one_hot_q <= one_hot_next;
        for (int k = s; k < POSITIONS; k++) begin
          headers_q[k] <= reach[k];
        end
      end
    end

    assign stage_valid[s] = valid_q;
  end

  // --------------------------------------------------------------------------
  // Walk result, cycle WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  walk_t last;
  logic  running;

  assign last    = g_step[WALK_DEPTH].walk_q;
  assign running = last.stop == WALKING;

  // A walk still running has consumed WALK_DEPTH headers. Upper-layer and
  // later-fragment ends need no flag of their own.
  assign end_too_long  = running && is_extension(last.kind);
  assign end_leaving   = last.stop == LEAVING;
  assign end_truncated = last.stop == TRUNCATED;
  assign end_repeated  = last.stop == REPEATED;
  assign end_malformed = last.stop == MALFORMED;

  assign end_type    = last.kind;
  assign end_offset  = (last.position == FAR) ? 8'd255 : {last.position + 5'd5, 3'd0};
  assign frag        = last.frag;
  assign frag_offset = last.offset;
  assign more        = last.more;
  assign ident       = last.ident;
  assign length      = g_step[WALK_DEPTH].length_q;

endmodule
