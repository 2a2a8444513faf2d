module src_ingest (
  input  logic         clk,
  input  logic         rst_n,

  // source link
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_first,
  input  logic [127:0] src_data,

  // configuration fetch
  output logic         fetch_req,
  output logic [5:0]   fetch_qp,
  input  logic         fetch_ack,
  input  logic [43:0]  fetch_cfg,

  // oldest macroblock
  output logic         mb_avail,
  output logic         mb_intra,
  output logic [3:0]   mb_seq,
  output logic [95:0]  mb_modes,
  output logic [5:0]   mb_cmode,
  output logic [7:0]   mb_x,
  output logic [7:0]   mb_width_m1,
  output logic         mb_top,
  output logic [43:0]  mb_cfg,
  input  logic         mb_pop,

  // the link register holds the header of an inter macroblock that is kept
  output logic         inter_kept,

  // engine block read
  input  logic         blk_rd_en,
  input  logic [4:0]   blk_rd_idx,
  output logic [127:0] blk_rd_data,

  // status
  output logic         src_err,
  output logic         src_busy,
  input  logic         scan_en
);

  localparam logic [4:0] CFG_WORD = 5'd25;

  // entry e of the ring lives in buffer e[0], slot e[3:1]; word 0 holds the
  // header as stored below, words 1 to 24 the samples, word 25 the fetched answer
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;

  logic [15:0] entry_intra;
  logic [15:0] entry_need;
  logic [15:0] entry_answered;
  logic [5:0]  entry_qp [16];

  logic        engine_read [2];
  logic        gclk;

  // link register
  logic         link_valid;
  logic         link_first;
  logic [127:0] link_data;
  logic         link_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (src_ready) begin
      link_valid <= src_valid;
    end else if (link_done) begin
      link_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (src_ready && src_valid) begin
      link_first <= src_first;
      link_data  <= src_data;
    end
  end

  // the port also waits while all 16 slots are full or the engine reads the buffer being written
  assign src_ready = rst_n && (count != 5'd16) && !engine_read[tail[0]] && (!link_valid || link_done);

  // header fields
  logic [5:0]  hdr_qp_raw;
  logic [5:0]  hdr_qp;
  logic [7:0]  hdr_width_m1;
  logic        hdr_pic_start;
  logic        hdr_intra;
  logic [95:0] hdr_modes;
  logic [5:0]  hdr_cmode;

  assign hdr_qp_raw    = link_data[107:102];
  assign hdr_qp        = (hdr_qp_raw > 6'd51) ? 6'd51 : hdr_qp_raw;
  assign hdr_width_m1  = link_data[115:108];
  assign hdr_pic_start = link_data[116];
  assign hdr_intra     = link_data[117];
  assign hdr_cmode     = (link_data[101:96] > 6'd34) ? 6'd34 : link_data[101:96];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hdr_modes[6*k +: 6] = (link_data[6*k +: 6] > 6'd34) ? 6'd34 : link_data[6*k +: 6];
    end
  end

  // framing
  logic       synced;
  logic       open;
  logic       open_kept;
  logic [4:0] beat_count;

  // position
  logic [7:0] pos_x;
  logic       pos_top;
  logic [7:0] next_x;
  logic       next_top;
  logic [7:0] open_x;
  logic       open_top;

  always_comb begin
    if (hdr_pic_start) begin
      next_x   = 8'd0;
      next_top = 1'b1;
    end else if (pos_x >= hdr_width_m1) begin
      next_x   = 8'd0;
      next_top = 1'b0;
    end else begin
      next_x   = pos_x + 8'd1;
      next_top = pos_top;
    end
  end

  logic         is_header;
  logic         keep_header;
  logic         link_needs_port;
  logic [4:0]   link_word;
  logic [127:0] link_wdata;

  assign is_header   = link_first;
  assign keep_header = synced || hdr_pic_start;
  assign inter_kept  = link_valid && is_header && !hdr_intra && keep_header;

  always_comb begin
    if (is_header) begin
      link_needs_port = keep_header;
      link_word       = 5'd0;
    end else begin
      link_needs_port = open && open_kept;
      link_word       = beat_count + 5'd1;
    end
  end

  always_comb begin
    if (is_header) begin
      link_wdata          = '0;
      link_wdata[95:0]    = hdr_modes;
      link_wdata[101:96]  = hdr_cmode;
      link_wdata[109:102] = next_x;
      link_wdata[117:110] = hdr_width_m1;
      link_wdata[118]     = next_top;
      link_wdata[119]     = hdr_intra;
      link_wdata[123:120] = link_data[121:118];
    end else begin
      link_wdata = link_data;
    end
  end

  // fetch queue
  logic        fetch_busy;
  logic        fetch_stale;
  logic [3:0]  fetch_entry;
  logic [3:0]  fetch_ptr;
  logic [4:0]  fetch_behind;
  logic        hold_valid;
  logic [3:0]  hold_entry;
  logic [43:0] hold_cfg;
  logic        fetch_start;
  logic        fetch_skip;

  assign fetch_skip  = (fetch_behind != 5'd0) && !entry_need[fetch_ptr];

  // header load for the oldest macroblock
  logic load_hdr;
  logic load_cfg;
  logic head_ready;

  logic return_hdr;
  logic return_cfg;

  assign head_ready = (count != 5'd0) && !mb_avail && !load_hdr && !load_cfg
                      && !return_hdr && !return_cfg
                      && (!entry_intra[head] || entry_answered[head]);

  // port arbitration: engine read, then answer write, then header load, then link write
  logic       head_buffer;
  logic       answer_write [2];
  logic       load_read [2];
  logic       link_write [2];
  logic       ram_ce [2];
  logic       ram_we [2];
  logic [7:0] ram_addr [2];
  logic [127:0] ram_wdata [2];
  logic [127:0] ram_rdata [2];

  assign head_buffer = head[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      engine_read[b]  = blk_rd_en && (head_buffer == b[0]);
      answer_write[b] = hold_valid && (hold_entry[0] == b[0]) && !engine_read[b];
      load_read[b]    = (load_hdr || load_cfg) && (head_buffer == b[0])
                        && !engine_read[b] && !answer_write[b];
      link_write[b]   = link_valid && link_needs_port && (tail[0] == b[0])
                        && !(is_header && count == 5'd16)
                        && !engine_read[b] && !answer_write[b] && !load_read[b];

      ram_ce[b]    = engine_read[b] || answer_write[b] || load_read[b] || link_write[b];
      ram_we[b]    = answer_write[b] || link_write[b];
      ram_wdata[b] = answer_write[b] ? {84'd0, hold_cfg} : link_wdata;
      if (engine_read[b]) begin
        ram_addr[b] = {head[3:1], blk_rd_idx + 5'd1};
      end else if (answer_write[b]) begin
        ram_addr[b] = {hold_entry[3:1], CFG_WORD};
      end else if (load_read[b]) begin
        ram_addr[b] = {head[3:1], load_hdr ? 5'd0 : CFG_WORD};
      end else begin
        ram_addr[b] = {tail[3:1], link_word};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_buffer (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (ram_wdata[b]),
      .rdata (ram_rdata[b])
    );
  end

  assign link_done = link_valid && (!link_needs_port || link_write[tail[0]]);

  // link beat outcome
  logic header_taken;
  logic sample_taken;
  logic open_drop;
  logic commit;
  logic hold_write;
  logic load_hdr_issue;
  logic load_cfg_issue;

  assign header_taken   = link_done && is_header;
  assign sample_taken   = link_done && !is_header;
  assign open_drop      = header_taken && open && open_kept;
  assign commit         = (header_taken && keep_header && !hdr_intra)
                          || (sample_taken && open && open_kept && beat_count == 5'd23);
  assign hold_write     = answer_write[hold_entry[0]];
  assign load_hdr_issue = load_hdr && load_read[head_buffer];
  assign load_cfg_issue = load_cfg && !load_hdr && load_read[head_buffer];

  // a header that replaces the open entry in this cycle holds the fetch back
  // one cycle, so that the fetch takes the new header's QP
  assign fetch_start = !fetch_busy && !hold_valid && entry_need[fetch_ptr]
                       && !(header_taken && keep_header && fetch_ptr == tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      open       <= 1'b0;
      open_kept  <= 1'b0;
      beat_count <= '0;
      src_err    <= 1'b0;
    end else if (header_taken) begin
      synced     <= keep_header;
      open       <= hdr_intra;
      open_kept  <= keep_header && hdr_intra;
      beat_count <= '0;
      if (open) begin
        src_err <= 1'b1;
      end
    end else if (sample_taken) begin
      if (!open) begin
        src_err <= 1'b1;
      end else begin
        beat_count <= beat_count + 5'd1;
        if (beat_count == 5'd23) begin
          open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_x    <= '0;
      pos_top  <= 1'b1;
      open_x   <= '0;
      open_top <= 1'b1;
    end else if (commit && is_header) begin
      pos_x    <= next_x;
      pos_top  <= next_top;
    end else if (commit) begin
      pos_x    <= open_x;
      pos_top  <= open_top;
    end else if (header_taken) begin
      open_x   <= next_x;
      open_top <= next_top;
    end
  end

  // ring and entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      count          <= '0;
      fetch_ptr      <= '0;
      fetch_behind   <= '0;
      entry_need     <= '0;
      entry_answered <= '0;
      entry_intra    <= '0;
    end else begin
      if (commit) begin
        tail <= tail + 4'd1;
      end
      if (mb_pop) begin
        head <= head + 4'd1;
      end
      count        <= count + {4'd0, commit} - {4'd0, mb_pop};
      if (fetch_skip) begin
        fetch_ptr <= fetch_ptr + 4'd1;
      end
      fetch_behind <= fetch_behind + {4'd0, commit} - {4'd0, fetch_skip};

      if (fetch_ack && !fetch_stale) begin
        entry_need[fetch_entry] <= 1'b0;
      end
      if (hold_write) begin
        entry_answered[hold_entry] <= 1'b1;
      end
      if (open_drop) begin
        entry_need[tail]     <= 1'b0;
        entry_answered[tail] <= 1'b0;
      end
      if (header_taken && keep_header) begin
        entry_intra[tail]    <= hdr_intra;
        entry_need[tail]     <= hdr_intra;
        entry_answered[tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (header_taken && keep_header) begin
      entry_qp[tail] <= hdr_qp;
    end
  end

  // one fetch in flight; an answer for a dropped header is discarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy  <= 1'b0;
      fetch_stale <= 1'b0;
      fetch_entry <= '0;
      fetch_qp    <= '0;
      hold_valid  <= 1'b0;
      hold_entry  <= '0;
    end else begin
      if (fetch_start) begin
        fetch_busy  <= 1'b1;
        fetch_entry <= fetch_ptr;
        fetch_qp    <= entry_qp[fetch_ptr];
      end else if (fetch_ack) begin
        fetch_busy  <= 1'b0;
        fetch_stale <= 1'b0;
      end
      if (header_taken && keep_header && fetch_busy && fetch_entry == tail && !fetch_ack) begin
        fetch_stale <= 1'b1;
      end

      if (fetch_ack && !fetch_stale && !(header_taken && keep_header && fetch_entry == tail)) begin
        hold_valid <= 1'b1;
        hold_entry <= fetch_entry;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end else if (header_taken && keep_header && hold_entry == tail) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_ack) begin
      hold_cfg <= fetch_cfg;
    end
  end

  assign fetch_req = fetch_busy;

  // read returns: the macro gives the word in the next cycle and it is registered here
  logic       return_block;
  logic       return_buffer;
  logic [127:0] return_word;

  // clock gate of the data registers
  // the link beat is covered by src_valid rather than the accepted beat, to
  // keep src_ready off the gate's enable
  logic active;

  assign active = src_valid | link_valid | fetch_ack | return_block | return_hdr | return_cfg;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_block <= 1'b0;
      return_hdr   <= 1'b0;
      return_cfg   <= 1'b0;
    end else begin
      return_block <= blk_rd_en;
      return_hdr   <= load_hdr_issue;
      return_cfg   <= load_cfg_issue;
    end
  end

  always_ff @(posedge clk) begin
    return_buffer <= head_buffer;
  end

  assign return_word = ram_rdata[return_buffer];

  always_ff @(posedge gclk) begin
    if (return_block) begin
      blk_rd_data <= return_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_hdr <= 1'b0;
      load_cfg <= 1'b0;
      mb_avail <= 1'b0;
      mb_intra <= 1'b0;
    end else begin
      if (return_hdr) begin
        mb_intra <= return_word[119];
      end
      if (head_ready) begin
        load_hdr <= 1'b1;
        load_cfg <= entry_intra[head];
      end else begin
        if (load_hdr_issue) begin
          load_hdr <= 1'b0;
        end
        if (load_cfg_issue) begin
          load_cfg <= 1'b0;
        end
      end
      if (mb_pop) begin
        mb_avail <= 1'b0;
      end else if ((return_hdr && !load_cfg && !return_cfg) || return_cfg) begin
        mb_avail <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (return_hdr) begin
      mb_modes    <= return_word[95:0];
      mb_cmode    <= return_word[101:96];
      mb_x        <= return_word[109:102];
      mb_width_m1 <= return_word[117:110];
      mb_top      <= return_word[118];
      mb_seq      <= return_word[123:120];
    end
    if (return_cfg) begin
      mb_cfg <= return_word[43:0];
    end
  end

  assign src_busy = (count != 5'd0) || (open && open_kept) || mb_avail;

endmodule
