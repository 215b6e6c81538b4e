// Input port register and 128-entry primitive queue in five register files.
module rast_input_queue (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         prim_valid,
  output wire         prim_ready,
  input  wire [319:0] prim_data,
  input  wire         cfg_valid,
  output wire         iq_valid,
  output wire [319:0] iq_data,
  input  wire         iq_take,
  output wire         iq_empty,
  input  wire         drain_seen,
  output wire         iq_busy
);

  // Bits 319:312 of a primitive are not read, so only 312 bits are stored.
  localparam WIDTH = 312;
  localparam DEPTH = 128;
  localparam [7:0] READY_LIMIT = DEPTH - 1;

  // PORT REGISTER
  reg              ready;
  reg              port_valid;
  reg  [WIDTH-1:0] port_data;
  wire             handshake = prim_valid & ready;
  wire             port_clock;

  rast_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (handshake),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always @(posedge port_clock) begin
    port_data <= prim_data[WIDTH-1:0];
  end

  // QUEUE CONTROL
  // The count holds every primitive behind the port register. prim_ready is
  // loaded from its next value with one entry kept for a handshake that may
  // be in flight, so the count never passes DEPTH and the memory never holds
  // more than DEPTH - 1 entries, which keeps a read and a write off one address.
  reg  [6:0] write_pointer;
  reg  [6:0] read_pointer;
  reg  [7:0] count;
  reg        read_first;                // read issued last cycle
  reg        read_second;               // read data arrives in the capture registers
  reg        next_valid;                // capture registers hold the entry after the head
  reg        head_valid;

  // iq_take reaches only the head's load select and the counters, so that
  // no clock gate enable waits for the front end. The capture registers can
  // hold an entry only while the head is valid, so flow needs no check of them.
  wire       memory_empty = (write_pointer == read_pointer);
  wire       reading = read_first | read_second;
  wire       captured = read_second | next_valid;
  wire       head_free = ~head_valid | iq_take;
  wire       flow = port_valid & memory_empty & ~reading & ~head_valid;
  wire       write = port_valid & ~flow;
  wire       read = ~memory_empty & ~reading & ~next_valid;
  wire       from_capture = head_free & captured;
  wire       head_load = flow | from_capture;
  wire [7:0] count_next = count + {7'd0, port_valid} - {7'd0, iq_take};

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready <= cfg_valid & (count_next < READY_LIMIT) & ~drain_seen;
      port_valid <= handshake;
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      count <= count_next;
      read_first <= read;
      read_second <= read_first;
      next_valid <= captured & ~from_capture;
      head_valid <= head_load | (head_valid & ~iq_take);
    end
  end

  // MEMORY
  wire [319:0] write_data = {{(320-WIDTH){1'b0}}, port_data};
  wire [319:0] read_data;

  genvar slice;
  generate
    for (slice = 0; slice < 5; slice = slice + 1) begin : g_memory
      rast_regfile_128x64 u_regfile (
        .clk     (clk),
        .scan_en (scan_en),
        .wen     (write),
        .waddr   (write_pointer),
        .wdata   (write_data[64*slice +: 64]),
        .ren     (read),
        .raddr   (read_pointer),
        .rdata   (read_data[64*slice +: 64])
      );
    end
  endgenerate

  // HEAD REGISTER
  // A load enable rather than a clock gate, since head_load depends on iq_take.
  reg [WIDTH-1:0] head_data;

  always @(posedge clk) begin
    if (head_load) begin
      head_data <= flow ? port_data : read_data[WIDTH-1:0];
    end
  end

  // OUTPUTS
  assign prim_ready = ready;
  assign iq_valid = head_valid;
  assign iq_data = {{(320-WIDTH){1'b0}}, head_data};
  assign iq_empty = ~port_valid & (count == 8'd0);
  assign iq_busy = port_valid | ~memory_empty | reading | next_valid | head_valid;

endmodule
