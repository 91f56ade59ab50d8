// ============================================================================
// fg_way.sv   one train table way and its address comparator
// ============================================================================

module fg_way (
  input  logic         clk,
  input  logic         mbist_mode,
  input  logic         scan_en,
  input  logic [7:0]   set,
  input  logic         address_read,
  input  logic         address_write,
  input  logic         state_read,
  input  logic         state_write,
  input  logic [255:0] write_address,
  input  logic [63:0]  write_state,
  output logic [63:0]  state_rdata,
  input  logic         key_load,
  input  logic [255:0] lookup_address,
  input  logic         compare,
  output logic         address_match,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [2:0]   bist_miscompare
);

  logic [255:0] key;
  logic [127:0] source_rdata;
  logic [127:0] destination_rdata;
  logic         address_enable;
  logic         state_enable;

  // Key copy
  always_ff @(posedge clk) begin
    if (key_load) begin
      key <= lookup_address;
    end
  end

  // Address compare
  // The macros return X after a cycle without a read, so the match is forced
  // to 0 outside the compare cycle of a lookup.
  always_ff @(posedge clk) begin
    address_match <= compare & ({destination_rdata, source_rdata} == key);
  end

  // Macros
  assign address_enable = address_read | address_write;
  assign state_enable   = state_read | state_write;

  fg_sram_256x128 u_source (
    .clk             (clk),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .ce              (address_enable),
    .we              (address_write),
    .addr            (set),
    .wdata           (write_address[127:0]),
    .rdata           (source_rdata),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_miscompare (bist_miscompare[0])
  );

  fg_sram_256x128 u_destination (
    .clk             (clk),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .ce              (address_enable),
    .we              (address_write),
    .addr            (set),
    .wdata           (write_address[255:128]),
    .rdata           (destination_rdata),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_miscompare (bist_miscompare[1])
  );

  fg_sram_256x64 u_state (
    .clk             (clk),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .ce              (state_enable),
    .we              (state_write),
    .addr            (set),
    .wdata           (write_state),
    .rdata           (state_rdata),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_miscompare (bist_miscompare[2])
  );

endmodule
