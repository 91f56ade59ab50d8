// ============================================================================
// fg_ingress.sv   header vector input register
// ============================================================================

module fg_ingress (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                mbist_mode,
  input  logic                hv_valid,
  // The port number, the timestamp, the reserved bits of each Fragment
  // Header position and the base header fields other than Next Header are
  // never read, so they get no flops.
  input  logic [1087:0]       hv_data,
  output logic                valid,
  output logic [7:0]          next_header,
  output logic [255:0]        addresses,
  output logic [15:0]         length,
  output logic [10:0][7:0]    header_types,
  output logic [10:0][7:0]    header_lengths,
  output logic [10:0][12:0]   frag_offsets,
  output logic [10:0]         frag_more,
  output logic [10:0][31:0]   frag_idents
);

  logic accept;
  logic gated_clk;

  assign accept = hv_valid & ~mbist_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  // Vector fields, loaded with every valid vector
  // The gate follows hv_valid alone, so that the fields stay clocked and
  // timed in the memory test mode, where accept is held at 0.
  fg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (hv_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Header position k starts at packet byte 40 + 8k, bit 320 + 64k
  always_ff @(posedge gated_clk) begin
    next_header <= hv_data[55:48];
    addresses   <= hv_data[319:64];
    length      <= hv_data[1039:1024];
    for (int k = 0; k < 11; k++) begin
      header_types[k]   <= hv_data[320 + 64*k +: 8];
      header_lengths[k] <= hv_data[328 + 64*k +: 8];
      frag_offsets[k]   <= {hv_data[336 + 64*k +: 8], hv_data[347 + 64*k +: 5]};
      frag_more[k]      <= hv_data[344 + 64*k];
      frag_idents[k]    <= hv_data[352 + 64*k +: 32];
    end
  end

endmodule
