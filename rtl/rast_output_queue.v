// Output queue of tile records with a two-entry output register at the east edge.
module rast_output_queue (
  input clk,
  input rst,
  input scan_en,

  input tile_wr_valid,
  input [111:0] tile_wr_data,
  output reg oq_almost_full,
  output oq_empty,
  output oq_busy,

  output reg tile_valid,
  input tile_ready,
  output reg [111:0] tile_data
);

  // oq_almost_full is loaded from the next count and the stall copies register it again, so
  // the coverage array first holds two cycles after the count reaches the threshold. Its
  // tile_wr_valid comes from a register, so it can still write in both of those cycles, and
  // a threshold of 128 - 2 = 126 keeps the count at 128 or below. Reads only lower it.
  localparam THRESHOLD = 8'd126;

  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [7:0] count;
  reg [1:0] read_issued;
  reg fill_from_queue;
  reg [1:0] held;
  reg pop_registered;
  reg skid_valid;
  reg [111:0] skid_data;

  // READ AND FLOW-THROUGH DECISION
  // held counts output register entries and reads in flight. A pop is only seen through its
  // registered copy, so an entry popped in this cycle still counts as taken.
  wire pop = tile_valid & tile_ready;
  wire [1:0] reserved = held - {1'b0, pop_registered};
  wire room = ~reserved[1];
  wire queue_empty = count == 8'd0;
  wire in_flight = |read_issued;

  wire read = ~queue_empty & room;
  wire flow_through = tile_wr_valid & queue_empty & ~in_flight & room;
  wire write = tile_wr_valid & ~flow_through;
  wire [7:0] next_count = count + {7'd0, write} - {7'd0, read};

  assign oq_empty = queue_empty & ~in_flight & ~tile_valid;
  assign oq_busy = ~queue_empty | in_flight | tile_valid | skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      read_issued <= 2'b00;
      fill_from_queue <= 1'b0;
      held <= 2'b00;
      pop_registered <= 1'b0;
      oq_almost_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write};
      read_pointer <= read_pointer + {6'd0, read};
      count <= next_count;
      read_issued <= {read_issued[0], read};
      fill_from_queue <= read_issued[0];
      held <= reserved + {1'b0, read | flow_through};
      pop_registered <= pop;
      oq_almost_full <= next_count >= THRESHOLD;
    end
  end

  // STORAGE
  wire [63:0] low_data;
  wire [63:0] high_data;

  rast_regfile_128x64 low_bank (
    .clk(clk),
    .scan_en(scan_en),
    .wen(write),
    .waddr(write_pointer),
    .wdata(tile_wr_data[63:0]),
    .ren(read),
    .raddr(read_pointer),
    .rdata(low_data)
  );

  rast_regfile_128x64 high_bank (
    .clk(clk),
    .scan_en(scan_en),
    .wen(write),
    .waddr(write_pointer),
    .wdata({16'd0, tile_wr_data[111:64]}),
    .ren(read),
    .raddr(read_pointer),
    .rdata(high_data)
  );

  // OUTPUT REGISTER
  // Only the pop waits for tile_ready, and it reaches the data registers through their clock
  // gates alone. Credits guarantee that a fill never meets two held entries without a pop.
  // fill_from_queue repeats read_issued[1] so that the wide select has a register of its own.
  wire fill_valid = flow_through | read_issued[1];
  wire [111:0] fill_data = fill_from_queue ? {high_data[47:0], low_data} : tile_wr_data;
  wire head_free = ~tile_valid | pop;
  wire skid_free = head_free | ~skid_valid;
  wire head_clock;
  wire skid_clock;

  rast_clock_gate head_gate (
    .clk(clk),
    .enable(head_free),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  rast_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_free),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tile_valid <= head_free ? skid_valid | fill_valid : 1'b1;
      skid_valid <= head_free ? skid_valid & fill_valid : skid_valid | fill_valid;
    end
  end

  always @(posedge head_clock) begin
    tile_data <= skid_valid ? skid_data : fill_data;
  end

  always @(posedge skid_clock) begin
    skid_data <= fill_data;
  end

endmodule
