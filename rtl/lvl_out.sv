module lvl_out (
  input  logic         clk,
  input  logic         rst_n,

  // levels link
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [63:0]  lvl_data,

  // slot reservation
  output logic         lvl_slot_ok,
  input  logic         lvl_alloc,

  // level words of the reserved slot
  input  logic         lw_en,
  input  logic [4:0]   lw_idx,
  input  logic [255:0] lw_data,

  // macroblock header, commits the slot
  input  logic         lh_en,
  input  logic [63:0]  lh_modes,
  input  logic [1:0]   lh_cmode,
  input  logic [5:0]   lh_qp_y,
  input  logic [5:0]   lh_qp_c,
  input  logic [15:0]  lh_cbf,
  input  logic [7:0]   lh_ac,
  input  logic [1:0]   lh_dc,

  output logic         lvl_busy,
  input  logic         scan_en
);

  localparam logic [4:0] HEADER_WORD = 5'd25;
  localparam logic [4:0] DC_WORD     = 5'd24;

  // slot s lives in buffer s[0] at words {s[1], word}
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] used;
  logic [2:0] committed;
  logic       slot_done;

  assign lvl_slot_ok = (used != 3'd4);
  assign lvl_busy    = (used != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      used       <= '0;
      committed  <= '0;
    end else begin
      if (lh_en) begin
        write_slot <= write_slot + 2'd1;
      end
      if (slot_done) begin
        read_slot <= read_slot + 2'd1;
      end
      used      <= used + {2'd0, lvl_alloc} - {2'd0, slot_done};
      committed <= committed + {2'd0, lh_en} - {2'd0, slot_done};
    end
  end

  // buffers
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_out [2];
  logic [255:0] ram_rdata;

  // engine writes
  logic         engine_write;
  logic [4:0]   engine_word;
  logic [255:0] engine_data;
  logic [63:0]  header_beat1;

  assign header_beat1 = {24'd0, lh_dc, lh_ac, lh_cbf, lh_qp_c, lh_qp_y, lh_cmode};
  assign engine_write = lw_en || lh_en;
  assign engine_word  = lh_en ? HEADER_WORD : lw_idx;
  assign engine_data  = lh_en ? {128'd0, header_beat1, lh_modes} : lw_data;

  // streaming
  typedef enum logic [2:0] {
    IDLE,
    HEADER_READ,
    HEADER_WAIT,
    HEADER_BEAT0,
    HEADER_BEAT1,
    UNIT_READ,
    UNIT_WAIT,
    UNIT_SEND
  } stream_state_t;

  stream_state_t state;
  logic [25:0]   remaining;
  logic [4:0]    unit;
  logic [1:0]    beat;
  logic [63:0]   beat0;
  logic [39:0]   beat1;
  logic [255:0]  word;
  logic          read_issue;
  logic          read_blocked;
  logic [4:0]    read_word;
  logic [4:0]    next_unit;
  logic          unit_single;
  logic          unit_last_beat;
  logic          taken;
  logic          advance;

  // units in link order: luma 0 to 15, Cb DC, Cr DC, chroma AC 0 to 7
  always_comb begin
    next_unit = '0;
    for (int p = 25; p >= 0; p--) begin
      if (remaining[p]) begin
        next_unit = 5'(p);
      end
    end
  end

  always_comb begin
    if (state == HEADER_READ) begin
      read_word = HEADER_WORD;
    end else if (unit < 5'd16) begin
      read_word = unit;
    end else if (unit < 5'd18) begin
      read_word = DC_WORD;
    end else begin
      read_word = unit - 5'd2;
    end
  end

  assign read_blocked   = engine_write && (write_slot[0] == read_slot[0]);
  assign read_issue     = (state == HEADER_READ || state == UNIT_READ) && !read_blocked;
  assign unit_single    = (unit == 5'd16 || unit == 5'd17);
  assign unit_last_beat = unit_single || (beat == 2'd3);
  assign taken          = lvl_valid && lvl_ready;
  assign slot_done      = taken && lvl_last;
  assign advance        = taken && (state == HEADER_BEAT1 || (state == UNIT_SEND && unit_last_beat));

  // clock gate of the beat registers
  // a beat on the link opens the gate whether or not it is taken, which keeps
  // lvl_ready off the gate's enable
  logic gclk;
  logic active;

  assign active = (state == HEADER_WAIT) || (state == UNIT_WAIT) || lvl_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (committed != 3'd0) begin
            state <= HEADER_READ;
          end
        end
        HEADER_READ: begin
          if (read_issue) begin
            state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          state <= HEADER_BEAT0;
        end
        HEADER_BEAT0: begin
          if (taken) begin
            state <= HEADER_BEAT1;
          end
        end
        HEADER_BEAT1: begin
          if (taken) begin
            state <= (remaining == '0) ? IDLE : UNIT_READ;
          end
        end
        UNIT_READ: begin
          if (read_issue) begin
            state <= UNIT_WAIT;
          end
        end
        UNIT_WAIT: begin
          state <= UNIT_SEND;
        end
        default: begin
          if (taken && unit_last_beat) begin
            state <= (remaining == '0) ? IDLE : UNIT_READ;
          end
        end
      endcase
    end
  end

  // the header flags in unit order: coded-block flags, DC flags, AC flags
  always_ff @(posedge gclk) begin
    if (state == HEADER_WAIT) begin
      remaining <= {ram_rdata[101:94], ram_rdata[103:102], ram_rdata[93:78]};
    end else if (advance) begin
      remaining[next_unit] <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      unit <= next_unit;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == UNIT_WAIT) begin
      beat <= (unit == 5'd17) ? 2'd1 : 2'd0;
    end else if (state == UNIT_SEND && taken) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == HEADER_WAIT) begin
      beat0 <= ram_rdata[63:0];
      beat1 <= ram_rdata[103:64];
    end
  end

  always_ff @(posedge gclk) begin
    if (state == UNIT_WAIT) begin
      word <= ram_rdata;
    end
  end

  // the buffer read waits for any engine write to the same buffer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b] = engine_write && (write_slot[0] == b[0]);
      ram_ce[b] = ram_we[b] || (read_issue && read_slot[0] == b[0]);
      if (ram_we[b]) begin
        ram_addr[b] = {write_slot[1], engine_word};
      end else begin
        ram_addr[b] = {read_slot[1], read_word};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_sp #(
      .WORDS (64),
      .BITS  (256)
    ) u_buffer (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (engine_data),
      .rdata (ram_out[b])
    );
  end

  assign ram_rdata = ram_out[read_slot[0]];

  // link outputs
  always_comb begin
    case (state)
      HEADER_BEAT0: lvl_data = beat0;
      HEADER_BEAT1: lvl_data = {24'd0, beat1};
      default:      lvl_data = word[64*beat +: 64];
    endcase
  end

  assign lvl_valid = rst_n && (state == HEADER_BEAT0 || state == HEADER_BEAT1 || state == UNIT_SEND);
  assign lvl_first = (state == HEADER_BEAT0);
  assign lvl_last  = (state == HEADER_BEAT1 && remaining == '0)
                     || (state == UNIT_SEND && unit_last_beat && remaining == '0);

endmodule
