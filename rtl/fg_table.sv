// ============================================================================
// fg_table.sv   train table slots, lookup, update and aging
// ============================================================================

module fg_table (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  timeout,
  input  logic         age_enable,
  input  logic [3:0]   tick_shift,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic [287:0] lookup_key,
  input  logic         lookup_first,
  input  logic         lookup_mark_bad,
  output logic         result_hit,
  output logic [1:0]   result_way,
  output logic         result_bad,
  output logic         result_conflict,
  output logic         event_access,
  output logic         event_insert,
  output logic         event_evict,
  output logic [2:0]   event_aged,
  output logic [31:0]  train_state,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [11:0]  bist_miscompare
);

  // Ident and state word: [63] bad, [62] first seen, [61:48] count,
  // [47:32] tick of the last access, [31:0] Identification
  typedef struct packed {
    logic        bad;
    logic        first;
    logic [13:0] count;
  } train_record_t;

  typedef struct packed {
    train_record_t record;
    logic [15:0]   tick;
  } train_state_t;

  // Entry written in the write phase of the next slot
  logic [3:0]   entry_write;
  logic [3:0]   entry_insert;
  logic [3:0]   entry_aged;
  train_state_t entry_state;
  logic [7:0]   entry_set;
  logic [287:0] entry_key;

  // ==========================================================================
  // Ticks
  // ==========================================================================

  logic [3:0]  held_tick_shift;
  logic [15:0] held_timeout;
  logic [14:0] cycle_count;
  logic [14:0] tick_mask;
  logic        tick_advance;
  logic [15:0] tick;
  logic [15:0] tick_next;

  // Settings are copied into local flops, which take a new value a cycle
  // after the register unit does. This keeps the wire from that unit out of
  // the age and expiry paths. They need no reset, because they also load in
  // every cycle of a reset.
  always_ff @(posedge clk) begin
    held_tick_shift <= tick_shift;
    held_timeout    <= timeout;
  end

  assign tick_mask    = 15'((16'd1 << held_tick_shift) - 16'd1);
  assign tick_advance = &(cycle_count | ~tick_mask);
  assign tick_next    = tick + 16'(tick_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      tick        <= '0;
    end else begin
      cycle_count <= cycle_count + 15'd1;
      tick        <= tick_next;
    end
  end

  // ==========================================================================
  // Slots and read phase
  // ==========================================================================

  logic         read_phase;
  logic         waiting;
  logic         conflict;
  logic         capture;
  logic         access_read;
  logic         aging_read;
  logic         state_read;
  logic [7:0]   aging_set;
  logic [7:0]   read_set;
  logic [7:0]   macro_set;
  logic [7:0]   request_set;
  logic [287:0] request_key;
  logic         request_first;
  logic         request_mark_bad;

  // A request in a write phase waits for the next read phase. A request that
  // finds that read phase taken by a waiting one is a conflict. Aging stops
  // during the memory test, which owns the macros.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase <= 1'b1;
      waiting    <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
      waiting    <= lookup_valid & ~read_phase;
    end
  end

  assign conflict    = lookup_valid & waiting;
  assign capture     = lookup_valid & ~waiting;
  assign access_read = waiting | (read_phase & lookup_valid);
  assign aging_read  = read_phase & ~access_read & age_enable & ~mbist_mode;
  assign state_read  = access_read | aging_read;

  // Aging pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      aging_set <= '0;
    end else if (aging_read) begin
      aging_set <= aging_set + 8'd1;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (capture) begin
      request_set      <= lookup_set;
      request_key      <= lookup_key;
      request_first    <= lookup_first;
      request_mark_bad <= lookup_mark_bad;
    end
  end

  assign read_set  = waiting ? request_set : lookup_valid ? lookup_set : aging_set;
  assign macro_set = read_phase ? read_set : entry_set;

  // ==========================================================================
  // Compare stage (read phase + 1)
  // ==========================================================================

  logic                compare_lookup;
  logic                compare_aging;
  logic                compare_waiting;
  logic [7:0]          compare_set;
  logic                same_set;
  logic [3:0][63:0]    state_rdata;
  train_state_t [3:0]  read_state;
  logic [3:0]          bypass;
  logic                keys_equal;
  logic [15:0]         entry_age;
  train_record_t [3:0] record_now;
  logic [3:0]          ident_match;
  logic [3:0][15:0]    age;
  logic [255:0][3:0]   valid;
  logic [3:0]          valid_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_lookup  <= 1'b0;
      compare_aging   <= 1'b0;
      compare_waiting <= 1'b0;
    end else begin
      compare_lookup  <= access_read;
      compare_aging   <= aging_read;
      compare_waiting <= waiting;
    end
  end

  // The set compare for the bypass is done a cycle early, off the read path
  always_ff @(posedge clk) begin
    compare_set <= read_set;
    same_set    <= read_set == entry_set;
  end

  // Bypass of the entry that the previous slot writes in this cycle
  assign bypass     = entry_write & {4{same_set}};
  assign keys_equal = request_key == entry_key;

  // Valid bits with the previous slot's update, which lands at the end of this cycle
  assign valid_row = (valid[compare_set] & ~(entry_aged & {4{same_set}})) | bypass;

  // The bypass picks the age after the subtract, off the macro path
  assign entry_age = tick_next - entry_state.tick;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_state[way]  = state_rdata[way][63:32];
      record_now[way]  = bypass[way] ? entry_state.record : read_state[way].record;
      age[way]         = bypass[way] ? entry_age : tick_next - read_state[way].tick;
      ident_match[way] = compare_lookup & (state_rdata[way][31:0] == request_key[287:256]);
    end
  end

  // ==========================================================================
  // Merge stage (read phase + 2)
  // ==========================================================================

  logic                merge_lookup;
  logic                merge_aging;
  logic                merge_waiting;
  logic [3:0]          merge_valid;
  logic [3:0]          merge_bypass;
  logic                merge_keys_equal;
  logic [3:0]          merge_ident_match;
  logic [3:0]          merge_address_match;
  logic                merge_first;
  logic                merge_mark_bad;
  train_record_t [3:0] stored_record;
  logic [3:0][15:0]    stored_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_lookup  <= 1'b0;
      merge_aging   <= 1'b0;
      merge_waiting <= 1'b0;
    end else begin
      merge_lookup  <= compare_lookup;
      merge_aging   <= compare_aging;
      merge_waiting <= compare_waiting;
    end
  end

  always_ff @(posedge clk) begin
    merge_valid       <= valid_row;
    merge_bypass      <= bypass;
    merge_keys_equal  <= keys_equal;
    merge_ident_match <= ident_match;
    merge_first       <= request_first;
    merge_mark_bad    <= request_mark_bad;
    stored_record     <= record_now;
    stored_age        <= age;
  end

  // Set and key stay for the write phase of the next slot
  always_ff @(posedge clk) begin
    if (~read_phase) begin
      entry_set <= compare_set;
      entry_key <= request_key;
    end
  end

  // Hit
  logic [3:0]    match;
  logic [3:0]    hit_ways;
  logic          hit;
  train_record_t hit_record;

  // A way written by the previous slot is matched against that slot's key,
  // because its macros still held the old entry when they were read.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = merge_bypass[way] ? merge_keys_equal : merge_address_match[way] & merge_ident_match[way];
    end
  end

  assign hit_ways = {4{merge_lookup}} & merge_valid & match;
  assign hit      = |hit_ways;

  always_comb begin
    hit_record = '0;
    for (int way = 0; way < 4; way++) begin
      hit_record = hit_record | ({16{hit_ways[way]}} & stored_record[way]);
    end
  end

  // Victim: lowest free way, else the oldest, lowest of equals
  logic       older_01;
  logic       older_02;
  logic       older_03;
  logic       older_12;
  logic       older_13;
  logic       older_23;
  logic [3:0] oldest;
  logic [3:0] first_free;
  logic [3:0] victim;
  logic [3:0] way_select;
  logic [1:0] way_index;
  logic       insert;

  assign older_01 = stored_age[0] >= stored_age[1];
  assign older_02 = stored_age[0] >= stored_age[2];
  assign older_03 = stored_age[0] >= stored_age[3];
  assign older_12 = stored_age[1] >= stored_age[2];
  assign older_13 = stored_age[1] >= stored_age[3];
  assign older_23 = stored_age[2] >= stored_age[3];

  assign oldest[0] = older_01 & older_02 & older_03;
  assign oldest[1] = ~older_01 & older_12 & older_13;
  assign oldest[2] = ~older_02 & ~older_12 & older_23;
  assign oldest[3] = ~older_03 & ~older_13 & ~older_23;

  assign first_free[0] = ~merge_valid[0];
  assign first_free[1] = merge_valid[0] & ~merge_valid[1];
  assign first_free[2] = &merge_valid[1:0] & ~merge_valid[2];
  assign first_free[3] = &merge_valid[2:0] & ~merge_valid[3];

  assign victim     = &merge_valid ? oldest : first_free;
  assign way_select = hit ? hit_ways : victim;
  assign way_index  = {way_select[3] | way_select[2], way_select[3] | way_select[1]};
  assign insert     = merge_lookup & ~hit;

  // Merged state (a miss starts from a zero record)
  train_state_t merged;

  assign merged.record.bad   = merge_mark_bad | hit_record.bad;
  assign merged.record.first = merge_first | hit_record.first;
  assign merged.record.count = hit_record.count + 14'(~&hit_record.count);
  assign merged.tick         = tick;

  // Aging
  logic [3:0] aged;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      aged[way] = merge_aging & merge_valid[way] & (stored_age[way] > held_timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write  <= '0;
      entry_insert <= '0;
      entry_aged   <= '0;
    end else begin
      entry_write  <= {4{merge_lookup}} & way_select;
      entry_insert <= {4{insert}} & victim;
      entry_aged   <= aged;
    end
  end

  always_ff @(posedge clk) begin
    entry_state <= merged;
  end

  // State of the last access, for the TRAIN_STATE register
  always_ff @(posedge clk) begin
    if (reset) begin
      train_state <= '0;
    end else if (merge_lookup) begin
      train_state <= merged;
    end
  end

  // Events
  assign event_access = merge_lookup;
  assign event_insert = insert;
  assign event_evict  = insert & (&merge_valid);
  assign event_aged   = 3'(aged[0]) + 3'(aged[1]) + 3'(aged[2]) + 3'(aged[3]);

  // ==========================================================================
  // Valid bits (read phase + 3)
  // ==========================================================================

  // Updates land a cycle after the merge, from flops, so the merge does not
  // drive all 256 rows. The next slot sees them through valid_row.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int way = 0; way < 4; way++) begin
        if (entry_write[way] | entry_aged[way]) begin
          valid[entry_set][way] <= entry_write[way];
        end
      end
    end
  end

  // ==========================================================================
  // Results (request cycle + 4)
  // ==========================================================================

  // A request that waited for its read phase reports straight from the merge.
  // Every other one is held for a cycle, so both arrive four cycles after the
  // request. A conflict is reported in the same cycle.
  logic       settled;
  logic       delayed_hit;
  logic [1:0] delayed_way;
  logic       delayed_bad;
  logic [2:0] conflict_delay;

  assign settled = merge_lookup & ~merge_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_hit     <= 1'b0;
      delayed_way     <= '0;
      delayed_bad     <= 1'b0;
      conflict_delay  <= '0;
      result_hit      <= 1'b0;
      result_way      <= '0;
      result_bad      <= 1'b0;
      result_conflict <= 1'b0;
    end else begin
      delayed_hit     <= settled & hit;
      delayed_way     <= {2{settled}} & way_index;
      delayed_bad     <= settled & hit_record.bad;
      conflict_delay  <= {conflict_delay[1:0], conflict};
      result_hit      <= merge_waiting ? hit : delayed_hit;
      result_way      <= merge_waiting ? way_index : delayed_way;
      result_bad      <= merge_waiting ? hit_record.bad : delayed_bad;
      result_conflict <= conflict_delay[2];
    end
  end

  // ==========================================================================
  // Ways
  // ==========================================================================

  for (genvar index = 0; index < 4; index++) begin : g_way
    fg_way u_way (
      .clk             (clk),
      .mbist_mode      (mbist_mode),
      .scan_en         (scan_en),
      .set             (macro_set),
      .address_read    (access_read),
      .address_write   (entry_insert[index]),
      .state_read      (state_read),
      .state_write     (entry_write[index]),
      .write_address   (entry_key[255:0]),
      .write_state     ({entry_state, entry_key[287:256]}),
      .state_rdata     (state_rdata[index]),
      .key_load        (capture),
      .lookup_address  (lookup_key[255:0]),
      .compare         (compare_lookup),
      .address_match   (merge_address_match[index]),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_miscompare (bist_miscompare[3*index +: 3])
    );
  end

endmodule
