// ============================================================================
// fg_desc.sv   descriptor assembly and output register
// ============================================================================

module fg_desc #(
  parameter int WALK_DEPTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                mbist_mode,
  input  logic                in_valid,
  input  logic [255:0]        addresses,
  input  logic [WALK_DEPTH:1] stage_valid,
  input  logic [31:0]         ident,
  input  logic                frag,
  input  logic [12:0]         frag_offset,
  input  logic                more,
  input  logic [7:0]          end_type,
  input  logic [7:0]          end_offset,
  input  logic [15:0]         length,
  input  logic                rule_valid,
  input  logic [1:0]          verdict,
  input  logic [3:0]          reason,
  input  logic [7:0]          set,
  output logic [287:0]        lookup_key,
  input  logic                result_hit,
  input  logic [1:0]          result_way,
  input  logic                result_bad,
  input  logic                result_conflict,
  output logic                event_descriptor,
  output logic                event_drop,
  output logic [3:0]          event_reason,
  output logic                desc_valid,
  output logic [351:0]        desc_data
);

  localparam logic [1:0] DROP          = 2'd3;
  localparam logic [3:0] NONE          = 4'd0;
  localparam logic [3:0] TRAIN_BAD     = 4'd3;
  localparam logic [3:0] SLOT_CONFLICT = 4'd6;

  // Stages from the lookup request to the table result
  localparam int WAIT = 4;

  typedef struct packed {
    logic [287:0] key;
    logic         frag;
    logic [12:0]  frag_offset;
    logic         more;
    logic [7:0]   end_type;
    logic [7:0]   end_offset;
    logic [15:0]  length;
  } fields_t;

  // The reason's top bit leads each struct, so that every register of
  // release 1.1 keeps its bit position and name
  typedef struct packed {
    logic         reason_top;
    fields_t      fields;
    logic [1:0]   verdict;
    logic [2:0]   reason;
    logic [7:0]   set;
  } entry_t;

  // --------------------------------------------------------------------------
  // Addresses during the walk, cycles 2 to WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  for (genvar s = 1; s <= WALK_DEPTH; s++) begin : g_walk
    logic         valid_in;
    logic [255:0] addresses_in;
    logic         gated_clk;
    logic [255:0] addresses_q;

    if (s == 1) begin : g_start
      assign valid_in     = in_valid;
      assign addresses_in = addresses;
    end else begin : g_follow
      assign valid_in     = stage_valid[s-1];
      assign addresses_in = g_walk[s-1].addresses_q;
    end

    fg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addresses_q <= addresses_in;
    end
  end

  // --------------------------------------------------------------------------
  // Key and walk fields, cycle WALK_DEPTH + 2
  // --------------------------------------------------------------------------

  logic    fields_clk;
  fields_t fields_q;

  fg_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (stage_valid[WALK_DEPTH]),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields_q.key         <= {ident, g_walk[WALK_DEPTH].addresses_q};
    fields_q.frag        <= frag;
    fields_q.frag_offset <= frag_offset;
    fields_q.more        <= more;
    fields_q.end_type    <= end_type;
    fields_q.end_offset  <= end_offset;
    fields_q.length      <= length;
  end

  assign lookup_key = fields_q.key;

  // --------------------------------------------------------------------------
  // Wait for the table, cycles WALK_DEPTH + 3 to WALK_DEPTH + 6
  // --------------------------------------------------------------------------

  for (genvar w = 1; w <= WAIT; w++) begin : g_wait
    logic   valid_in;
    entry_t entry_in;
    logic   gated_clk;
    logic   valid_q;
    entry_t entry_q;

    if (w == 1) begin : g_start
      assign valid_in = rule_valid;
      assign entry_in = '{reason_top: reason[3], fields: fields_q, verdict: verdict, reason: reason[2:0], set: set};
    end else begin : g_follow
      assign valid_in = g_wait[w-1].valid_q;
      assign entry_in = g_wait[w-1].entry_q;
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
      entry_q <= entry_in;
    end
  end

  // --------------------------------------------------------------------------
  // Table result merge, cycle WALK_DEPTH + 6
  // --------------------------------------------------------------------------

  logic       last_valid;
  entry_t     last;
  logic [3:0] last_reason;
  logic [3:0] final_reason;
  logic [1:0] final_verdict;

  assign last_valid  = g_wait[WAIT].valid_q;
  assign last        = g_wait[WAIT].entry_q;
  assign last_reason = {last.reason_top, last.reason};

  // The table leaves hit and way 0 without an access or after a conflict
  always_comb begin
    if (result_conflict) begin
      final_reason = SLOT_CONFLICT;
    end else if (last_reason != NONE) begin
      final_reason = last_reason;
    end else if (result_bad) begin
      final_reason = TRAIN_BAD;
    end else begin
      final_reason = NONE;
    end
  end

  assign final_verdict = (final_reason != NONE) ? DROP : last.verdict;

  assign event_descriptor = last_valid && !mbist_mode;
  assign event_drop       = event_descriptor && final_reason != NONE;
  assign event_reason     = event_descriptor ? final_reason : 4'd0;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         reason_top;
    logic         hit;
    logic         frag;
    logic [1:0]   way;
    logic [7:0]   set;
    logic [15:0]  length;
    logic [7:0]   end_offset;
    logic [7:0]   end_type;
    logic         more;
    logic [12:0]  frag_offset;
    logic [2:0]   reason;
    logic [1:0]   verdict;
    logic [287:0] key;
  } descriptor_t;

  logic        output_clk;
  descriptor_t descriptor_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= event_descriptor;
    end
  end

  fg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    descriptor_q.hit         <= result_hit;
    descriptor_q.frag        <= last.fields.frag;
    descriptor_q.way         <= result_way;
    descriptor_q.set         <= last.set;
    descriptor_q.length      <= last.fields.length;
    descriptor_q.end_offset  <= last.fields.end_offset;
    descriptor_q.end_type    <= last.fields.end_type;
    descriptor_q.more        <= last.fields.more;
    descriptor_q.frag_offset <= last.fields.frag_offset;
    descriptor_q.reason_top  <= final_reason[3];
    descriptor_q.reason      <= final_reason[2:0];
    descriptor_q.verdict     <= final_verdict;
    descriptor_q.key         <= last.fields.key;
  end

  assign desc_data = {
    descriptor_q.hit,
    descriptor_q.frag,
    descriptor_q.way,
    descriptor_q.set,
    descriptor_q.length,
    descriptor_q.end_offset,
    descriptor_q.end_type,
    descriptor_q.more,
    descriptor_q.frag_offset,
    descriptor_q.reason_top,
    descriptor_q.reason,
    descriptor_q.verdict,
    descriptor_q.key
  };

endmodule
