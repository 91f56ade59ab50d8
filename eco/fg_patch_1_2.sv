// ============================================================================
// fg_patch_1_2.sv   release 1.2 patch logic on release 1.1 nets
// ============================================================================

// Inputs are nets of the routed release 1.1 layout and the outputs replace
// nets there (eco/patch_1_2.map). Register outputs come from QN pins, so
// their inputs carry the complement.
module fg_patch_1_2 (
  // Rules stage
  input  logic        frag_n,
  input  logic [12:0] frag_offset_n,
  input  logic        more_n,
  input  logic [15:0] length_n,
  input  logic [2:0]  walk_reason,
  input  logic        walk_verdict_low,
  input  logic        lookup_valid_next,
  output logic        reason_low_next,
  output logic        reason_top_next,
  output logic        verdict_low_next,
  output logic        mark_bad_next,

  // Descriptor wait stages
  input  logic        reason_top_n,
  input  logic [4:1]  wait_top_n,
  output logic [4:1]  wait_top_next,

  // Result merge
  input  logic        result_bad,
  input  logic        result_conflict,
  input  logic        result_clear_n,
  input  logic        event_descriptor,
  input  logic        last_valid_n,
  input  logic        mbist_mode,
  input  logic [2:0]  last_reason_n,
  input  logic        descriptor_top_n,
  output logic        result_bad_masked,
  output logic        result_clear_masked_n,
  output logic        descriptor_top_next,
  output logic        desc_data_top,
  output logic        drop_event,
  output logic        drop_event_n,

  // Counters 12 and 13
  input  logic        reset,
  input  logic        access_valid_n,
  input  logic        access_write_n,
  input  logic [11:0] access_addr_n,
  input  logic [31:0] oversize_count_n,
  input  logic [31:0] unaligned_count_n,
  output logic [31:0] oversize_count_next,
  output logic [31:0] unaligned_count_next,

  // Read data and error
  input  logic [31:0] read_data_next,
  input  logic        read_error_next,
  output logic [31:0] read_data_patched,
  output logic        read_error_patched
);

  localparam logic [11:0] OVERSIZE_ADDR  = 12'h0B8;
  localparam logic [11:0] UNALIGNED_ADDR = 12'h0BC;

  // --------------------------------------------------------------------------
  // Fragment size rules, after the walk reasons
  // --------------------------------------------------------------------------

  logic        frag;
  logic [12:0] frag_offset;
  logic        more;
  logic [15:0] length;
  logic [17:0] reassembled_end;
  logic        oversize;
  logic        unaligned;
  logic        walk_drop;
  logic        size_drop;

  assign frag        = ~frag_n;
  assign frag_offset = ~frag_offset_n;
  assign more        = ~more_n;
  assign length      = ~length_n;

  assign reassembled_end = {2'b00, frag_offset, 3'b000} + {2'b00, length};
  assign oversize        = frag && reassembled_end > 18'd65583;
  assign unaligned       = frag && more && length[2:0] != 3'd0;

  assign walk_drop = walk_reason != 3'd0;
  assign size_drop = oversize || unaligned;

  // Reason 8 is 1000 and reason 9 is 1001. The walk reasons arrive last, so
  // each output takes them in its last gate. Verdict bit 0 is already set
  // for every walk drop, so it needs the size drop alone.
  assign reason_top_next  = !walk_drop && size_drop;
  assign reason_low_next  = walk_reason[0] || (!walk_reason[1] && !walk_reason[2] && !oversize && unaligned);
  assign verdict_low_next = walk_verdict_low || size_drop;
  assign mark_bad_next    = lookup_valid_next && (walk_drop || size_drop);

  // --------------------------------------------------------------------------
  // Reason top bit through the wait stages
  // --------------------------------------------------------------------------

  assign wait_top_next[1] = ~reason_top_n;

  for (genvar w = 2; w <= 4; w++) begin : g_wait
    assign wait_top_next[w] = ~wait_top_n[w-1];
  end

  // --------------------------------------------------------------------------
  // Result merge
  // --------------------------------------------------------------------------

  logic last_top_n;
  logic final_top;

  // The top bit arrives late from the wait stages, so every use of it is
  // one gate
  assign last_top_n = wait_top_n[4];
  assign final_top  = !last_top_n && !result_conflict;

  // A size drop keeps its own reason, so a bad train no longer turns it into
  // TRAIN_BAD, and its reason is never NONE
  assign result_bad_masked     = result_bad && last_top_n;
  assign result_clear_masked_n = result_clear_n && (last_top_n || result_conflict);

  assign descriptor_top_next = final_top;
  assign desc_data_top       = ~descriptor_top_n;

  // Drop counters 1 to 7 compare three reason bits only
  assign drop_event   = event_descriptor && (last_top_n || result_conflict);
  assign drop_event_n = !(event_descriptor && (last_top_n || result_conflict));

  // --------------------------------------------------------------------------
  // Counters 12 and 13
  // --------------------------------------------------------------------------

  logic        write;
  logic        read_enable;
  logic [11:0] access_addr;
  logic        oversize_select;
  logic        unaligned_select;
  logic [2:0]  last_reason;
  logic        oversize_step;
  logic        unaligned_step;
  logic [31:0] oversize_count;
  logic [31:0] unaligned_count;
  logic [32:0] oversize_sum;
  logic [32:0] unaligned_sum;

  assign access_addr      = ~access_addr_n;
  assign write            = !access_valid_n && !access_write_n;
  assign read_enable      = !reset && !access_valid_n && access_write_n;
  assign oversize_select  = access_addr == OVERSIZE_ADDR;
  assign unaligned_select = access_addr == UNALIGNED_ADDR;

  // The counters take the event from its registers, away from the drop
  // counters' event net
  logic counter_event;

  assign counter_event  = !last_valid_n && !mbist_mode;
  assign last_reason    = ~last_reason_n;
  assign oversize_step  = counter_event && final_top && last_reason == 3'd0;
  assign unaligned_step = counter_event && final_top && last_reason == 3'd1;

  assign oversize_count  = ~oversize_count_n;
  assign unaligned_count = ~unaligned_count_n;
  assign oversize_sum    = {1'b0, oversize_count} + 33'(oversize_step);
  assign unaligned_sum   = {1'b0, unaligned_count} + 33'(unaligned_step);

  // Saturating, cleared by a write and by reset
  always_comb begin
    if (reset || (write && oversize_select)) begin
      oversize_count_next = '0;
    end else begin
      oversize_count_next = oversize_sum[31:0] | {32{oversize_sum[32]}};
    end
    if (reset || (write && unaligned_select)) begin
      unaligned_count_next = '0;
    end else begin
      unaligned_count_next = unaligned_sum[31:0] | {32{unaligned_sum[32]}};
    end
  end

  // --------------------------------------------------------------------------
  // Read data and error
  // --------------------------------------------------------------------------

  // Both addresses read zero and answer with an error in release 1.1, so the
  // new words join the read data by an OR
  assign read_data_patched = read_data_next
                           | ({32{read_enable && oversize_select}} & oversize_count)
                           | ({32{read_enable && unaligned_select}} & unaligned_count);

  assign read_error_patched = read_error_next && !oversize_select && !unaligned_select;

endmodule
