// APB register file and the APB side of the configuration handshake.
module rast_apb_regs #(
  parameter SAMPLES_PER_CYCLE = 8,
  parameter REVISION = 1
) (
  input  wire         apb_clk,
  input  wire         apb_rst,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire [193:0] committed_set,
  output wire         config_req,
  input  wire         config_ack,
  input  wire         core_reset,
  input  wire         core_idle,
  input  wire         core_applied,
  output wire         drain_request,
  input  wire         core_drained
);

  // REGISTER MAP
  localparam [3:0] VP_SCALE_X  = 4'd0;
  localparam [3:0] VP_SCALE_Y  = 4'd1;
  localparam [3:0] VP_OFFSET_X = 4'd2;
  localparam [3:0] VP_OFFSET_Y = 4'd3;
  localparam [3:0] SCISSOR_X   = 4'd4;
  localparam [3:0] SCISSOR_Y   = 4'd5;
  localparam [3:0] GUARD       = 4'd6;
  localparam [3:0] CULL        = 4'd7;
  localparam [3:0] COMMIT      = 4'd8;
  localparam [3:0] STATUS      = 4'd9;
  localparam [3:0] INFO        = 4'd10;
  localparam [3:0] CONTROL     = 4'd11;

  localparam [7:0] INFO_SAMPLES = SAMPLES_PER_CYCLE;
  localparam [7:0] INFO_REVISION = REVISION;
  localparam       REFUSE_DRAINED_COMMIT = (REVISION >= 2);

  localparam [193:0] RESET_SET = {2'd0, 32'h0100_0100, 32'h01FF_0000, 32'h01FF_0000,
                                  24'h010000, 24'h010000, 24'h010000, 24'h010000};

  // SYNCHRONIZERS
  // These run through the APB reset, so that a core reset that overlaps an
  // APB reset is still seen and the core gets its fresh copy afterwards.
  wire ack_seen;
  wire core_reset_seen;
  wire idle_seen;
  wire applied_seen;
  wire drained_seen;

  rast_sync u_ack_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (config_ack),
    .q   (ack_seen)
  );

  rast_sync u_core_reset_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  rast_sync u_idle_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_idle),
    .q   (idle_seen)
  );

  rast_sync u_applied_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_applied),
    .q   (applied_seen)
  );

  rast_sync u_drained_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_drained),
    .q   (drained_seen)
  );

  // DECODE
  wire [9:0] word = apb_paddr[11:2];
  wire       setup_phase = apb_psel & ~apb_penable;
  wire       outside_map = (word > {6'd0, CONTROL});
  wire       read_only = (word == {6'd0, STATUS}) | (word == {6'd0, INFO});
  wire       access_error = outside_map | (apb_pwrite & read_only);
  // Revision 2: while the synchronized drained bit reads 1, a write to COMMIT,
  // whatever its data, is refused. It ends in its access phase with the error
  // and starts no handshake, since the core may have no clock to answer it.
  wire       commit_refused = REFUSE_DRAINED_COMMIT & apb_pwrite & (word == {6'd0, COMMIT}) & drained_seen;
  wire       commit_write = setup_phase & apb_pwrite & (word == {6'd0, COMMIT}) & apb_pwdata[0] &
                            ~(REFUSE_DRAINED_COMMIT & drained_seen);

  // HANDSHAKE
  reg         ready;
  reg         waiting;                  // a COMMIT write is held in its access phase
  reg         commit_pending;
  reg         copied;                   // committed set loaded, req rises next
  reg         request;
  reg         releasing;                // req low, waiting for ack to fall
  reg         stale;                    // the core has been reset since its last copy
  reg         sent;                     // the committed set has reached the core
  reg [193:0] write_set;
  reg [193:0] committed;

  // A new request does not wait for ack to be seen low: every handshake ends
  // with it low, and an APB reset lasts longer than the core takes to drop it.
  wire busy = copied | request | releasing;
  wire commit_wanted = commit_pending | commit_write;
  wire start = ~busy & ~core_reset_seen & (commit_wanted | stale);
  wire copy_now = commit_wanted & (start | core_reset_seen);
  wire done = releasing & ~ack_seen;
  wire commit_pending_next = commit_wanted & ~copy_now;

  // Only a COMMIT write waits. A commit that arrives during the refresh after
  // a core reset stays pending, and its write ends with its own handshake.
  wire waiting_next = ~core_reset_seen & (commit_write | (waiting & ~(done & ~commit_pending)));

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      ready <= 1'b0;
      waiting <= 1'b0;
      commit_pending <= 1'b0;
      copied <= 1'b0;
      request <= 1'b0;
      releasing <= 1'b0;
      sent <= 1'b0;
    end else begin
      ready <= ~waiting_next;
      waiting <= waiting_next;
      commit_pending <= commit_pending_next;
      copied <= start;
      request <= ~core_reset_seen & (copied | (request & ~ack_seen));
      releasing <= ~core_reset_seen & ((request & ack_seen) | (releasing & ack_seen));
      if (copy_now) begin
        sent <= 1'b0;
      end else if (done) begin
        sent <= 1'b1;
      end
    end
  end

  // The refresh after a core reset stays pending until its handshake has
  // ended. Neither its start nor an APB reset clears it, so a refresh that an
  // APB reset withdraws, or a core reset that ends inside an APB reset, is
  // followed by a fetch of the committed set once the APB reset has ended.
  always @(posedge apb_clk) begin
    stale <= core_reset_seen | (stale & ~done);
  end

  // COMMITTED SET
  always @(posedge apb_clk) begin
    if (apb_rst) begin
      committed <= RESET_SET;
    end else if (copy_now) begin
      committed <= write_set;
    end
  end

  // WRITE REGISTERS
  wire write_access = apb_psel & apb_penable & ready & apb_pwrite & ~access_error;

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      write_set <= RESET_SET;
    end else if (write_access) begin
      case (word[3:0])
        VP_SCALE_X:  write_set[23:0] <= apb_pwdata[23:0];
        VP_SCALE_Y:  write_set[47:24] <= apb_pwdata[23:0];
        VP_OFFSET_X: write_set[71:48] <= apb_pwdata[23:0];
        VP_OFFSET_Y: write_set[95:72] <= apb_pwdata[23:0];
        SCISSOR_X:   write_set[127:96] <= apb_pwdata;
        SCISSOR_Y:   write_set[159:128] <= apb_pwdata;
        GUARD:       write_set[191:160] <= apb_pwdata;
        CULL:        write_set[193:192] <= apb_pwdata[1:0];
        default:     ;
      endcase
    end
  end

  // DRAIN REQUEST
  // drained_low_seen guards the status against a 1 that the core reported
  // before it saw this request: it needs a 0 from the synchronizer first.
  reg  drain;
  reg  drained_low_seen;
  wire control_write = write_access & (word == {6'd0, CONTROL});
  wire handshake_busy = busy | commit_pending | stale | core_reset_seen;
  wire drained_status = drained_seen & drain & drained_low_seen & ~handshake_busy;

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      drain <= 1'b0;
    end else if (control_write) begin
      drain <= apb_pwdata[0];
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      drained_low_seen <= 1'b0;
    end else begin
      drained_low_seen <= drain & (drained_low_seen | ~drained_seen);
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (word[3:0])
      VP_SCALE_X:  read_value = {8'd0, write_set[23:0]};
      VP_SCALE_Y:  read_value = {8'd0, write_set[47:24]};
      VP_OFFSET_X: read_value = {8'd0, write_set[71:48]};
      VP_OFFSET_Y: read_value = {8'd0, write_set[95:72]};
      SCISSOR_X:   read_value = write_set[127:96];
      SCISSOR_Y:   read_value = write_set[159:128];
      GUARD:       read_value = write_set[191:160];
      CULL:        read_value = {30'd0, write_set[193:192]};
      STATUS:      read_value = {28'd0, drained_status, core_reset_seen, sent & applied_seen, idle_seen};
      INFO:        read_value = {16'd0, INFO_REVISION, INFO_SAMPLES};
      CONTROL:     read_value = {31'd0, drain};
      default:     read_value = 32'd0;
    endcase
  end

  reg [31:0] prdata;
  reg        pslverr;

  always @(posedge apb_clk) begin
    if (setup_phase) begin
      prdata <= (apb_pwrite | outside_map) ? 32'd0 : read_value;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      pslverr <= 1'b0;
    end else if (setup_phase) begin
      pslverr <= access_error | commit_refused;
    end
  end

  // OUTPUTS
  assign apb_prdata = prdata;
  // apb_pready is low from the edge at which the APB logic takes its reset,
  // the second apb_clk edge after apb_rst_n falls.
  assign apb_pready = ready & ~apb_rst;
  assign apb_pslverr = pslverr;
  assign committed_set = committed;
  assign config_req = request;
  assign drain_request = drain;

endmodule
