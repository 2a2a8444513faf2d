module rec_out (
  input  logic         clk,
  input  logic         rst_n,

  // reconstruction link
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  // space reservation
  output logic         rec_space_ok,
  input  logic         rec_alloc,

  // block words of the reserved macroblock
  input  logic         rw_en,
  input  logic [4:0]   rw_idx,
  input  logic [127:0] rw_data,
  input  logic         rec_commit,

  output logic         rec_busy,
  input  logic         scan_en
);

  // reservation: 24 words for each macroblock, freed as they are read
  logic [7:0] reserved;
  logic       read_issue;

  assign rec_space_ok = (reserved <= 8'd104);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (rec_alloc ? 8'd24 : 8'd0) - {7'd0, read_issue};
    end
  end

  // writes go to the macroblock after the last committed one
  logic [6:0]  write_base;
  logic [6:0]  write_addr;
  logic [23:0] written;
  logic [31:0] written_padded;
  logic [2:0]  committed;
  logic        read_wrap;

  assign write_addr = write_base + {2'd0, rw_idx};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_base <= '0;
      written    <= '0;
      committed  <= '0;
    end else begin
      if (rec_commit) begin
        write_base <= write_base + 7'd24;
        written    <= '0;
      end else if (rw_en) begin
        written[rw_idx] <= 1'b1;
      end
      committed <= committed + {2'd0, rec_commit} - {2'd0, read_wrap};
    end
  end

  // reads in order; word 23 of a macroblock also waits for its commit
  logic [6:0] read_base;
  logic [4:0] read_idx;
  logic       word_ready;
  logic       in_flight;
  logic [1:0] queued;
  logic       taken;
  logic       queue_room;

  assign written_padded = {8'd0, written};
  assign word_ready     = (committed != 3'd0) || (read_idx != 5'd23 && written_padded[read_idx]);
  assign taken      = rec_valid && rec_ready;
  assign queue_room = ({1'b0, queued} + {2'd0, in_flight} < 3'd2) || taken;
  assign read_issue = word_ready && queue_room;
  assign read_wrap  = read_issue && (read_idx == 5'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_base <= '0;
      read_idx  <= '0;
    end else if (read_wrap) begin
      read_base <= read_base + 7'd24;
      read_idx  <= '0;
    end else if (read_issue) begin
      read_idx <= read_idx + 5'd1;
    end
  end

  logic [127:0] ram_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_fifo
    sram_tp #(
      .WORDS (128),
      .BITS  (64)
    ) u_fifo (
      .clk   (clk),
      .we    (rw_en),
      .waddr (write_addr),
      .wdata (rw_data[64*half +: 64]),
      .re    (read_issue),
      .raddr (read_base + {2'd0, read_idx}),
      .rdata (ram_rdata[64*half +: 64])
    );
  end

  // two-entry output queue, so that reads can go on while the link is stalled
  logic         in_flight_last;
  logic         spare_valid;
  logic         spare_last;
  logic [127:0] spare_data;
  logic         head_valid;
  logic         gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight      <= 1'b0;
      in_flight_last <= 1'b0;
    end else begin
      in_flight      <= read_issue;
      in_flight_last <= read_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (taken) begin
        head_valid  <= spare_valid || in_flight;
        spare_valid <= spare_valid && in_flight;
      end else if (in_flight) begin
        head_valid  <= 1'b1;
        spare_valid <= head_valid;
      end
    end
  end

  // clock gate of the queue's words
  clock_gate u_gate (
    .clk     (clk),
    .en      (in_flight | spare_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (taken && spare_valid) begin
      rec_data <= spare_data;
    end else if (in_flight && (taken || !head_valid)) begin
      rec_data <= ram_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_flight && head_valid && !taken) begin
      spare_data <= ram_rdata;
    end
  end

  // the framing flags are control outputs, so they leave reset known
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rec_last   <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (taken && spare_valid) begin
        rec_last <= spare_last;
      end else if (in_flight && (taken || !head_valid)) begin
        rec_last <= in_flight_last;
      end
      if (in_flight && head_valid && !taken) begin
        spare_last <= in_flight_last;
      end
    end
  end

  assign queued    = {1'b0, head_valid} + {1'b0, spare_valid};
  assign rec_valid = rst_n && head_valid;
  assign rec_busy  = (reserved != 8'd0) || head_valid || in_flight;

endmodule
