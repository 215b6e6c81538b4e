// Queue of 64 setup records in two single-port SRAMs, with a flow-through head register.
module rast_setup_queue (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall_read,
  input  wire         rec_valid,
  input  wire [511:0] rec_data,
  output wire         sq_valid,
  output wire [511:0] sq_data,
  input  wire         sq_take,
  output wire         sq_almost_full,
  output wire         sq_empty
);

  // Only bits 393:0 of a record carry data, the rest are zero.
  localparam RECORD_BITS = 394;

  // The stall rises one cycle after sq_almost_full, and every triangle between
  // the input queue's read port and rec_valid can still become a record. That
  // is one in the cycle of lag, two in edge setup (6 cycles at one triangle in
  // 3), seven in the front end (20 cycles at one triangle in 3) and six
  // subtriangles on the reinsertion stack, so 16 places are kept free.
  localparam ALMOST_FULL_LEVEL = 7'd48;

  wire [511:RECORD_BITS] unused_rec_data = rec_data[511:RECORD_BITS];

  // PHASE
  // The SRAMs write in even cycles and read in odd cycles after reset.
  reg read_slot;

  always @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // CONTROL
  reg [6:0] stored_count;               // records in the SRAMs not yet read
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg       hold_valid;                 // a record waits for a write slot
  reg       read_pending;               // read data lands in the capture register
  reg       fetch_valid;                // capture register holds the next head
  reg       head_valid;

  wire take = sq_take & ~stall_read;
  wire head_free = ~head_valid | take;
  wire queue_idle = (stored_count == 7'd0) & ~hold_valid & ~read_pending & ~fetch_valid;
  wire flow = rec_valid & head_free & queue_idle;
  wire head_from_fetch = fetch_valid & head_free;
  wire store = rec_valid & ~flow;

  // Records arrive at least three cycles apart, so the hold register is
  // always empty when one arrives in a read slot.
  wire hold_load = store & read_slot;
  wire write_now = hold_valid | (store & ~read_slot);

  // A read is issued only when its data cannot overwrite a capture that the
  // head register has not taken yet.
  wire read_now = read_slot & (stored_count != 7'd0) & (~fetch_valid | head_free);

  always @(posedge clk) begin
    if (rst) begin
      stored_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      hold_valid <= 1'b0;
      read_pending <= 1'b0;
      fetch_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      stored_count <= stored_count + {6'd0, write_now} - {6'd0, read_now};
      write_pointer <= write_pointer + {5'd0, write_now};
      read_pointer <= read_pointer + {5'd0, read_now};
      hold_valid <= hold_load;
      read_pending <= read_now;
      fetch_valid <= read_pending | (fetch_valid & ~head_from_fetch);
      head_valid <= flow | head_from_fetch | (head_valid & ~take);
    end
  end

  // HOLD REGISTER
  wire hold_clock;

  rast_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  reg [RECORD_BITS-1:0] hold_data;

  always @(posedge hold_clock) begin
    hold_data <= rec_data[RECORD_BITS-1:0];
  end

  // STORAGE
  wire [RECORD_BITS-1:0] write_data = hold_valid ? hold_data : rec_data[RECORD_BITS-1:0];
  wire [5:0]             address = read_slot ? read_pointer : write_pointer;
  wire [255:0]           fetched_low;
  wire [255:0]           fetched_high;

  rast_sram_64x256 u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_now | read_now),
    .we      (write_now),
    .addr    (address),
    .wdata   (write_data[255:0]),
    .rdata   (fetched_low)
  );

  rast_sram_64x256 u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_now | read_now),
    .we      (write_now),
    .addr    (address),
    .wdata   ({{(512-RECORD_BITS){1'b0}}, write_data[RECORD_BITS-1:256]}),
    .rdata   (fetched_high)
  );

  wire [255:RECORD_BITS-256] unused_fetched_high = fetched_high[255:RECORD_BITS-256];

  // HEAD REGISTER
  wire head_clock;

  rast_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (flow | head_from_fetch),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  reg [RECORD_BITS-1:0] head_data;

  always @(posedge head_clock) begin
    head_data <= head_from_fetch ? {fetched_high[RECORD_BITS-257:0], fetched_low} : rec_data[RECORD_BITS-1:0];
  end

  // OUTPUTS
  assign sq_valid = head_valid;
  assign sq_data = {{(512-RECORD_BITS){1'b0}}, head_data};
  assign sq_almost_full = (stored_count + {6'd0, hold_valid}) >= ALMOST_FULL_LEVEL;
  assign sq_empty = ~head_valid & queue_idle;

endmodule
