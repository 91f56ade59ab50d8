// ============================================================================
// cedrela_fg.sv   IPv6 fragment guard top level
// ============================================================================

module cedrela_fg #(
  parameter int WALK_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hv_valid,
  input  logic [1087:0] hv_data,
  output logic          desc_valid,
  output logic [351:0]  desc_data,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out,
  input  logic          mbist_mode
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic reset;

  fg_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // --------------------------------------------------------------------------
  // Memory test mode
  // --------------------------------------------------------------------------

  // mbist_mode has no clock, so every clk user takes this synchronized copy.
  // The core reset does not clear it, so that the mode stands when a reset
  // ends.
  logic memory_test;

  fg_bit_sync u_mbist_mode_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (mbist_mode),
    .q     (memory_test)
  );

  // --------------------------------------------------------------------------
  // Input register, cycle 0
  // --------------------------------------------------------------------------

  logic                in_valid;
  logic [7:0]          in_next_header;
  logic [255:0]        in_addresses;
  logic [15:0]         in_length;
  logic [10:0][7:0]    in_types;
  logic [10:0][7:0]    in_lengths;
  logic [10:0][12:0]   in_offsets;
  logic [10:0]         in_more;
  logic [10:0][31:0]   in_idents;

  fg_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .mbist_mode     (memory_test),
    .hv_valid       (hv_valid),
    .hv_data        (hv_data),
    .valid          (in_valid),
    .next_header    (in_next_header),
    .addresses      (in_addresses),
    .length         (in_length),
    .header_types   (in_types),
    .header_lengths (in_lengths),
    .frag_offsets   (in_offsets),
    .frag_more      (in_more),
    .frag_idents    (in_idents)
  );

  // --------------------------------------------------------------------------
  // Walk, cycles 1 to WALK_DEPTH
  // --------------------------------------------------------------------------

  logic [WALK_DEPTH:1] stage_valid;
  logic                end_too_long;
  logic                end_leaving;
  logic                end_truncated;
  logic                end_repeated;
  logic                end_malformed;
  logic [7:0]          end_type;
  logic [7:0]          end_offset;
  logic                frag;
  logic [12:0]         frag_offset;
  logic                more;
  logic [31:0]         ident;
  logic [15:0]         length;

  fg_walker #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_walker (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_next_header (in_next_header),
    .in_length      (in_length),
    .in_types       (in_types),
    .in_lengths     (in_lengths),
    .in_offsets     (in_offsets),
    .in_more        (in_more),
    .in_idents      (in_idents),
    .stage_valid    (stage_valid),
    .end_too_long   (end_too_long),
    .end_leaving    (end_leaving),
    .end_truncated  (end_truncated),
    .end_repeated   (end_repeated),
    .end_malformed  (end_malformed),
    .end_type       (end_type),
    .end_offset     (end_offset),
    .frag           (frag),
    .frag_offset    (frag_offset),
    .more           (more),
    .ident          (ident),
    .length         (length)
  );

  // --------------------------------------------------------------------------
  // Set, cycles 1 to WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  logic [295:0] seed;
  logic [7:0]   lookup_set;

  fg_hash #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .stage_valid (stage_valid[WALK_DEPTH-1:1]),
    .addresses   (in_addresses),
    .seed        (seed),
    .ident       (ident),
    .set         (lookup_set)
  );

  // --------------------------------------------------------------------------
  // Rules, cycle WALK_DEPTH + 1
  // --------------------------------------------------------------------------

  logic       rule_valid;
  logic [1:0] rule_verdict;
  logic [3:0] rule_reason;
  logic       lookup_valid;
  logic       lookup_first;
  logic       lookup_mark_bad;

  fg_rules u_rules (
    .clk             (clk),
    .reset           (reset),
    .walk_valid      (stage_valid[WALK_DEPTH]),
    .end_too_long    (end_too_long),
    .end_leaving     (end_leaving),
    .end_truncated   (end_truncated),
    .end_repeated    (end_repeated),
    .end_malformed   (end_malformed),
    .end_type        (end_type),
    .end_offset      (end_offset),
    .frag            (frag),
    .frag_offset     (frag_offset),
    .more            (more),
    .length          (length),
    .valid           (rule_valid),
    .verdict         (rule_verdict),
    .reason          (rule_reason),
    .lookup_valid    (lookup_valid),
    .lookup_first    (lookup_first),
    .lookup_mark_bad (lookup_mark_bad)
  );

  // --------------------------------------------------------------------------
  // Train table, cycles WALK_DEPTH + 2 to WALK_DEPTH + 6
  // --------------------------------------------------------------------------

  logic [15:0]  timeout;
  logic         age_enable;
  logic [3:0]   tick_shift;
  logic [287:0] lookup_key;
  logic         result_hit;
  logic [1:0]   result_way;
  logic         result_bad;
  logic         result_conflict;
  logic         event_access;
  logic         event_insert;
  logic         event_evict;
  logic [2:0]   event_aged;
  logic [31:0]  train_state;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic [11:0]  bist_miscompare;

  fg_table u_table (
    .clk             (clk),
    .reset           (reset),
    .timeout         (timeout),
    .age_enable      (age_enable),
    .tick_shift      (tick_shift),
    .lookup_valid    (lookup_valid),
    .lookup_set      (lookup_set),
    .lookup_key      (lookup_key),
    .lookup_first    (lookup_first),
    .lookup_mark_bad (lookup_mark_bad),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_bad      (result_bad),
    .result_conflict (result_conflict),
    .event_access    (event_access),
    .event_insert    (event_insert),
    .event_evict     (event_evict),
    .event_aged      (event_aged),
    .train_state     (train_state),
    .scan_en         (scan_en),
    .mbist_mode      (memory_test),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_miscompare (bist_miscompare)
  );

  // --------------------------------------------------------------------------
  // Descriptor, cycles 1 to WALK_DEPTH + 6
  // --------------------------------------------------------------------------

  logic       event_descriptor;
  logic       event_drop;
  logic [3:0] event_reason;

  fg_desc #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_desc (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .mbist_mode       (memory_test),
    .in_valid         (in_valid),
    .addresses        (in_addresses),
    .stage_valid      (stage_valid),
    .ident            (ident),
    .frag             (frag),
    .frag_offset      (frag_offset),
    .more             (more),
    .end_type         (end_type),
    .end_offset       (end_offset),
    .length           (length),
    .rule_valid       (rule_valid),
    .verdict          (rule_verdict),
    .reason           (rule_reason),
    .set              (lookup_set),
    .lookup_key       (lookup_key),
    .result_hit       (result_hit),
    .result_way       (result_way),
    .result_bad       (result_bad),
    .result_conflict  (result_conflict),
    .event_descriptor (event_descriptor),
    .event_drop       (event_drop),
    .event_reason     (event_reason),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data)
  );

  // --------------------------------------------------------------------------
  // APB bridge, registers and memory test
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;

  fg_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset   (reset),
    .test_mode    (test_mode),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  fg_regs #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_regs (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .mbist_mode       (memory_test),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .seed             (seed),
    .timeout          (timeout),
    .age_enable       (age_enable),
    .tick_shift       (tick_shift),
    .event_descriptor (event_descriptor),
    .event_drop       (event_drop),
    .event_reason     (event_reason),
    .event_access     (event_access),
    .event_insert     (event_insert),
    .event_evict      (event_evict),
    .event_aged       (event_aged),
    .train_state      (train_state),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  fg_mbist u_mbist (
    .clk             (clk),
    .reset           (reset),
    .mbist_mode      (memory_test),
    .start           (bist_start),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_miscompare (bist_miscompare),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail)
  );

endmodule
