// ============================================================================
// fg_regs.sv   configuration, seed, counters and memory test control
// ============================================================================

module fg_regs #(
  parameter int WALK_DEPTH = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_error,
  output logic [295:0] seed,
  output logic [15:0]  timeout,
  output logic         age_enable,
  output logic [3:0]   tick_shift,
  input  logic         event_descriptor,
  input  logic         event_drop,
  input  logic [3:0]   event_reason,
  input  logic         event_access,
  input  logic         event_insert,
  input  logic         event_evict,
  input  logic [2:0]   event_aged,
  input  logic [31:0]  train_state,
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [11:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [11:0] INFO_ADDR        = 12'h000;
  localparam logic [11:0] CTRL_ADDR        = 12'h004;
  localparam logic [11:0] TIMEOUT_ADDR     = 12'h008;
  localparam logic [11:0] SEED_COMMIT_ADDR = 12'h00C;
  localparam logic [11:0] SEED_ADDR        = 12'h020;
  localparam logic [11:0] COUNTER_ADDR     = 12'h084;
  localparam logic [11:0] TRAIN_STATE_ADDR = 12'h0B4;
  localparam logic [11:0] BIST_CTRL_ADDR   = 12'h100;
  localparam logic [11:0] BIST_STATUS_ADDR = 12'h104;

  localparam logic [11:0] OVERSIZE_ADDR    = 12'h0B8;

  localparam int SEED_WORDS = 10;
  localparam int COUNTERS   = 14;

  // Counter order, drop reasons 1 to 7 first, reasons 8 and 9 last
  localparam int VECTORS   = 7;
  localparam int ACCESSES  = 8;
  localparam int INSERTS   = 9;
  localparam int EVICTIONS = 10;
  localparam int AGED      = 11;
  localparam int OVERSIZE  = 12;
  localparam int UNALIGNED = 13;

  // Reasons 8 and 9 sit above TRAIN_STATE
  function automatic logic [11:0] counter_address(int index);
    if (index >= OVERSIZE) begin
      return OVERSIZE_ADDR + 12'(4 * (index - OVERSIZE));
    end
    return COUNTER_ADDR + 12'(4 * index);
  endfunction

  localparam logic [31:0]  INFO             = {16'd256, 8'd4, 8'(WALK_DEPTH)};
  localparam logic [3:0]   TICK_SHIFT_RESET = 4'hA;
  localparam logic [15:0]  TIMEOUT_RESET    = 16'h0400;
  localparam logic [295:0] SEED_RESET       = {8'hC1,
                                               32'hCBBB_9D5D, 32'h5BE0_CD19,
                                               32'h1F83_D9AB, 32'h9B05_688C,
                                               32'h510E_527F, 32'hA54F_F53A,
                                               32'h3C6E_F372, 32'hBB67_AE85,
                                               32'h6A09_E667};

  logic write;
  logic ctrl_write;
  logic timeout_write;
  logic commit;

  assign write         = access_valid & access_write;
  assign ctrl_write    = write & (access_addr == CTRL_ADDR);
  assign timeout_write = write & (access_addr == TIMEOUT_ADDR);
  assign commit        = write & (access_addr == SEED_COMMIT_ADDR) & access_wdata[0];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // The gated registers load only on their own write, and the core reset
  // opens their gates so that the synchronous reset reaches them.
  logic ctrl_clk;
  logic timeout_clk;

  fg_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      age_enable <= 1'b1;
      tick_shift <= TICK_SHIFT_RESET;
    end else begin
      age_enable <= access_wdata[0];
      tick_shift <= access_wdata[11:8];
    end
  end

  fg_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write | reset),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= access_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Seed
  // --------------------------------------------------------------------------

  logic [SEED_WORDS-1:0][31:0] shadow_word;
  logic [295:0]                shadow;
  logic                        seed_clk;

  for (genvar i = 0; i < SEED_WORDS; i++) begin : g_shadow
    localparam int          LOW     = 32 * i;
    localparam int          WIDTH   = (i == SEED_WORDS - 1) ? 8 : 32;
    localparam logic [11:0] ADDRESS = SEED_ADDR + 12'(4 * i);

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    fg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (access_addr == ADDRESS)) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        value <= SEED_RESET[LOW +: WIDTH];
      end else begin
        value <= access_wdata[WIDTH-1:0];
      end
    end

    assign shadow[LOW +: WIDTH] = value;
    assign shadow_word[i]       = 32'(value);
  end

  fg_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (commit | reset),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (reset) begin
      seed <= SEED_RESET;
    end else begin
      seed <= shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Every counter saturates, and a write clears it whatever it would have counted
  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][31:0] counter;

  for (genvar j = 0; j < VECTORS; j++) begin : g_drop_step
    assign count_step[j] = {2'b00, event_descriptor & event_drop & (event_reason == 4'(j + 1))};
  end

  for (genvar j = OVERSIZE; j <= UNALIGNED; j++) begin : g_size_step
    assign count_step[j] = {2'b00, event_descriptor & event_drop & (event_reason == 4'(j - OVERSIZE + 8))};
  end

  assign count_step[VECTORS]   = {2'b00, event_descriptor};
  assign count_step[ACCESSES]  = {2'b00, event_access};
  assign count_step[INSERTS]   = {2'b00, event_insert};
  assign count_step[EVICTIONS] = {2'b00, event_evict};
  assign count_step[AGED]      = event_aged;

  for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
    localparam logic [11:0] ADDRESS = counter_address(j);

    logic [32:0] sum;

    assign sum = {1'b0, counter[j]} + 33'(count_step[j]);

    always_ff @(posedge clk) begin
      if (reset | (write & (access_addr == ADDRESS))) begin
        counter[j] <= '0;
      end else begin
        counter[j] <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic [31:0] bist_status;

  assign bist_status = {4'b0, bist_fail, 13'b0, |bist_fail, bist_done, bist_busy};

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write & (access_addr == BIST_CTRL_ADDR) & access_wdata[0] & mbist_mode & ~bist_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Read and response
  // --------------------------------------------------------------------------

  logic        mapped;
  logic [31:0] read_value;

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (access_addr)
      INFO_ADDR:        read_value = INFO;
      CTRL_ADDR:        read_value = {20'b0, tick_shift, 7'b0, age_enable};
      TIMEOUT_ADDR:     read_value = {16'b0, timeout};
      SEED_COMMIT_ADDR: read_value = '0;
      BIST_CTRL_ADDR:   read_value = '0;
      TRAIN_STATE_ADDR: read_value = train_state;
      BIST_STATUS_ADDR: read_value = bist_status;
      default:          mapped     = 1'b0;
    endcase
    for (int i = 0; i < SEED_WORDS; i++) begin
      if (access_addr == SEED_ADDR + 12'(4 * i)) begin
        mapped     = 1'b1;
        read_value = shadow_word[i];
      end
    end
    for (int j = 0; j < COUNTERS; j++) begin
      if (access_addr == counter_address(j)) begin
        mapped     = 1'b1;
        read_value = counter[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done  <= access_valid;
      access_error <= access_valid & ~mapped;
      access_rdata <= (access_valid & ~access_write) ? read_value : '0;
    end
  end

endmodule
