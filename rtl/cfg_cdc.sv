module cfg_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // core side
  input  logic         fetch_req,
  input  logic [5:0]   fetch_qp,
  output logic         fetch_ack,
  output logic [43:0]  fetch_cfg,
  input  logic         st_busy,
  input  logic         st_src_err,
  input  logic         st_iedge_err,
  input  logic [15:0]  st_mb_count,

  // fabric side
  input  logic [5:0]   luma_offset,
  input  logic [4:0]   chroma_offset,
  input  logic [831:0] lambda_mode_tbl,
  input  logic [831:0] lambda_rq_tbl,
  output logic         hst_busy,
  output logic         hst_src_err,
  output logic         hst_iedge_err,
  output logic [15:0]  hst_mb_count,
  input  logic         scan_en
);

  // core side of the handshake
  // no clock gate on this side, since its flops are handshake state and a status register loaded every cycle
  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  core_state_t core_state;
  logic        request;
  logic        ack_core;
  logic        ack_fabric;
  logic [3:0]  settle_core;
  logic [5:0]  request_qp;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_fabric),
    .q     (ack_core)
  );

  // after a core reset an acknowledge of an abandoned request can still be on
  // its way, so the first request waits for 16 cycles of low acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state  <= CORE_SETTLE;
      settle_core <= '0;
      request     <= 1'b0;
      fetch_ack   <= 1'b0;
    end else begin
      fetch_ack <= 1'b0;
      case (core_state)
        CORE_SETTLE: begin
          if (ack_core) begin
            settle_core <= '0;
          end else begin
            settle_core <= settle_core + 4'd1;
            if (settle_core == 4'd15) begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_IDLE: begin
          if (fetch_req && !ack_core) begin
            request    <= 1'b1;
            core_state <= CORE_REQUEST;
          end
        end
        CORE_REQUEST: begin
          if (ack_core) begin
            request    <= 1'b0;
            fetch_ack  <= 1'b1;
            core_state <= CORE_RELEASE;
          end
        end
        default: begin
          if (!ack_core) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // the QP that crosses is loaded only as a request is raised and has no
  // reset, so it holds while the fabric may still take an abandoned request's
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && fetch_req && !ack_core) begin
      request_qp <= fetch_qp;
    end
  end

  // fabric side of the handshake
  logic       request_fabric;
  logic       qp_held;
  logic [5:0] qp_fabric;
  logic [2:0] settle_fabric;
  logic       settled;

  sync_2ff u_request_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (request),
    .q     (request_fabric)
  );

  // a fabric reset can cut a handshake whose acknowledge the core is still
  // taking in; waiting 7 cycles lets that capture finish on the old answer
  // and lets a dropped request reach this side before anything is reloaded
  assign settled = (settle_fabric == 3'd7);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle_fabric <= '0;
    end else if (!settled) begin
      settle_fabric <= settle_fabric + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      qp_held    <= 1'b0;
      ack_fabric <= 1'b0;
    end else if (ack_fabric) begin
      ack_fabric <= request_fabric;
    end else if (qp_held) begin
      qp_held    <= 1'b0;
      ack_fabric <= 1'b1;
    end else begin
      qp_held <= request_fabric && settled;
    end
  end

  // clock gate of the QP and the answer
  // qp_held is in the enable as well as the request, because a core reset can
  // drop the request while the answer is still to be loaded
  logic gclk;

  clock_gate u_gate (
    .clk     (hclk),
    .en      (request_fabric | qp_held | ~hrst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // the QP is taken only once the synchronized request shows it has settled
  always_ff @(posedge gclk) begin
    if (request_fabric && settled && !ack_fabric && !qp_held) begin
      qp_fabric <= request_qp;
    end
  end

  // quantization parameters and table lookup
  logic signed [7:0] qp_sum;
  logic [5:0]        qp_y;
  logic signed [7:0] qp_i_sum;
  logic [5:0]        qp_i;
  logic [5:0]        qp_c;

  assign qp_sum   = $signed({2'b00, qp_fabric}) + $signed({{2{luma_offset[5]}}, luma_offset});
  assign qp_y     = (qp_sum < 0) ? 6'd0 : ((qp_sum > 51) ? 6'd51 : qp_sum[5:0]);
  assign qp_i_sum = $signed({2'b00, qp_y}) + $signed({{3{chroma_offset[4]}}, chroma_offset});
  assign qp_i     = (qp_i_sum < 0) ? 6'd0 : ((qp_i_sum > 51) ? 6'd51 : qp_i_sum[5:0]);

  always_comb begin
    case (qp_i)
      6'd30:   qp_c = 6'd29;
      6'd31:   qp_c = 6'd30;
      6'd32:   qp_c = 6'd31;
      6'd33:   qp_c = 6'd32;
      6'd34:   qp_c = 6'd32;
      6'd35:   qp_c = 6'd33;
      6'd36:   qp_c = 6'd34;
      6'd37:   qp_c = 6'd34;
      6'd38:   qp_c = 6'd35;
      6'd39:   qp_c = 6'd35;
      6'd40:   qp_c = 6'd36;
      6'd41:   qp_c = 6'd36;
      6'd42:   qp_c = 6'd37;
      6'd43:   qp_c = 6'd37;
      6'd44:   qp_c = 6'd37;
      6'd45:   qp_c = 6'd38;
      6'd46:   qp_c = 6'd38;
      6'd47:   qp_c = 6'd38;
      6'd48:   qp_c = 6'd39;
      6'd49:   qp_c = 6'd39;
      6'd50:   qp_c = 6'd39;
      6'd51:   qp_c = 6'd39;
      default: qp_c = qp_i;
    endcase
  end

  // the answer has no reset and stays still while the acknowledge is high,
  // which is what lets the core take it without a synchronizer
  logic [1023:0] mode_padded;
  logic [1023:0] rq_padded;

  assign mode_padded = {192'd0, lambda_mode_tbl};
  assign rq_padded   = {192'd0, lambda_rq_tbl};

  always_ff @(posedge gclk) begin
    if (qp_held) begin
      fetch_cfg <= {rq_padded[16*qp_y +: 16], mode_padded[16*qp_y +: 16], qp_c, qp_y};
    end
  end

  // status towards the fabric
  // a core reset clears the count and the flags in one edge, which the
  // synchronizers could take bit by bit. The fabric side is told first and
  // shows zero from then until the cleared values have crossed.
  logic [3:0]  clear_count;
  logic        status_clear;
  logic        status_hold;
  logic [15:0] count_gray;
  logic [2:0]  status_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count  <= '0;
      status_clear <= 1'b1;
    end else if (status_clear) begin
      clear_count <= clear_count + 4'd1;
      if (clear_count == 4'd8) begin
        status_clear <= 1'b0;
      end
    end
  end

  assign status_hold = status_clear && (clear_count < 4'd3);

  // busy is an OR of several units, so it is registered before it crosses
  always_ff @(posedge clk) begin
    if (!status_hold) begin
      count_gray  <= st_mb_count ^ (st_mb_count >> 1);
      status_core <= {st_iedge_err, st_src_err, st_busy};
    end
  end

  logic        clear_fabric;
  logic [2:0]  status_fabric;
  logic [15:0] count_gray_fabric;

  sync_2ff u_clear_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_clear),
    .q     (clear_fabric)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_core),
    .q     (status_fabric)
  );

  sync_2ff #(
    .WIDTH (16)
  ) u_count_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (count_gray),
    .q     (count_gray_fabric)
  );

  assign {hst_iedge_err, hst_src_err, hst_busy} = clear_fabric ? 3'b000 : status_fabric;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hst_mb_count[i] = !clear_fabric && ^(count_gray_fabric >> i);
    end
  end

endmodule
